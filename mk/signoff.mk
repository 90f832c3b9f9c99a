# each grade's sign-off configuration: act_tracker (DDR5-6400) and act_tracker_7200 (DDR5-7200)
SIGNOFF_NAME := $(TOP)$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_CHECKS_CI := lock,design,bench,coverage,mutants
PLACED_DEF := $(FLOW_DIR)/6_place/6_place.def

.PHONY: test signoff-function signoff-function-eco1 signoff-function-eco2 signoff-early

# each step of the test runs even when an earlier one failed; the last line counts them. A step
# written STEP:7200 runs for the DDR5-7200 grade, the others for DDR5-6400. The
# sign-off's function checks, the longest step, run beside the layout steps and are waited for
TEST_STEPS := lock place check-floorplan check-faults equivalence signoff-early \
	place:7200 equivalence:7200 signoff-early:7200 eco1-trial eco1-trial-equivalence eco2-bench-release
TEST_FUNCTION_LOG := $(BUILD)/signoff/function.log
TEST_ECO1_FUNCTION_LOG := $(BUILD)/signoff/function_eco1.log
TEST_ECO2_FUNCTION_LOG := $(BUILD)/signoff/function_eco2.log

# the patched copies are made first, so that the function runs beside each other never write the
# same input sums
test:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory eco1-src eco2-src > $(BUILD)/signoff/eco_src.log 2>&1 || cat $(BUILD)/signoff/eco_src.log
	@$(MAKE) --no-print-directory signoff-function > $(TEST_FUNCTION_LOG) 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory -o $(ECO1_SRC)/.applied signoff-function-eco1 > $(TEST_ECO1_FUNCTION_LOG) 2>&1 & eco1_function_pid=$$!; \
	$(MAKE) --no-print-directory -o $(ECO1_SRC)/.applied -o $(ECO2_SRC)/.applied signoff-function-eco2 > $(TEST_ECO2_FUNCTION_LOG) 2>&1 & eco2_function_pid=$$!; \
	passed=0; failed=0; missed=""; \
	for step in $(TEST_STEPS); do \
		echo "== $$step"; \
		grade=6400; target=$$step; case $$step in *:*) grade=$${step#*:}; target=$${step%%:*};; esac; \
		if $(MAKE) --no-print-directory $$target GRADE=$$grade; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	echo "== signoff-function"; \
	if wait $$function_pid; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed signoff-function"; fi; \
	echo "== signoff-function-eco1"; \
	if wait $$eco1_function_pid; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed signoff-function-eco1"; fi; \
	echo "== signoff-function-eco2"; \
	if wait $$eco2_function_pid; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed signoff-function-eco2"; fi; \
	cat $(TEST_FUNCTION_LOG) $(TEST_ECO1_FUNCTION_LOG) $(TEST_ECO2_FUNCTION_LOG); \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out $(BUILD)/signoff/function

# the patched bench of the ECO configuration, on the patched copy under $(BUILD)/eco1/src
signoff-function-eco1: eco1-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/function_eco1

# the same for ECO 2, on the copy patched by ECO 1 and ECO 2 under $(BUILD)/eco2/src
signoff-function-eco2: eco2-src
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out $(BUILD)/signoff/function_eco2

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early$(GRADE_SUFFIX)

# the release run of release 1.1 (SIGNOFF_CONFIG of each grade, the base layouts): a clean tree,
# both grades' layouts from synthesis side by side, then each grade's sign-off in turn, with the
# project's own checks of both grades beside them; each step runs even when an earlier one failed,
# and the last line counts them. SIGNOFF_FLAGS takes the sign-off's own options, such as --release
# or --record; SIGNOFF_DRC_SEEDS adds a DRC-only sign-off run of each grade for each seed, which
# draws other windows of the die
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES := 6400 7200
SIGNOFF_DRC_SEEDS ?=
SIGNOFF_OWN_CHECKS := check-manufacturing check-clocks check-cells scan-sim reset-sim check-faults scan-sim-fault reset-sim-fault \
	check-abstract check-abstract-fault views-rules model-compare model-compare-fault

.PHONY: signoff-base base-sums

signoff-base:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "signoff-base: the tree has changes that are not committed"; exit 1; }
	@echo "signoff-base: commit $$(git rev-parse --short HEAD), rebuilding both grades' layouts and $(BUILD)/sim* from nothing"
	rm -rf $(BUILD)/flow $(BUILD)/flow_7200 $(BUILD)/sim $(BUILD)/sim_7200
	@mkdir -p $(BUILD)/signoff
	@passed=0; failed=0; missed=""; pids=""; own_pids=""; \
	echo "== floorplan 6400, whose pins the DDR5-7200 grade copies"; \
	$(MAKE) --no-print-directory floorplan GRADE=6400 > $(BUILD)/signoff/floorplan_6400.log 2>&1 || { failed=$$((failed+1)); missed="$$missed floorplan-6400"; }; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory final views GRADE=$$grade > $(BUILD)/signoff/flow_$$grade.log 2>&1 & pids="$$pids $$grade:$$!"; \
	done; \
	for entry in $$pids; do \
		echo "== layout $${entry%%:*}"; \
		if wait $${entry#*:}; then passed=$$((passed+1)); tail -20 $(BUILD)/signoff/flow_$${entry%%:*}.log | grep -E "^(setup|hold|mc_clk|hclk|cells|utilization|thresholds)" || true; \
		else failed=$$((failed+1)); missed="$$missed layout-$${entry%%:*}"; tail -20 $(BUILD)/signoff/flow_$${entry%%:*}.log; fi; \
	done; \
	for grade in $(SIGNOFF_GRADES); do \
		( for step in $(SIGNOFF_OWN_CHECKS); do \
			echo "== $$step GRADE=$$grade"; \
			if $(MAKE) --no-print-directory $$step GRADE=$$grade; then echo "own check passed: $$step-$$grade"; \
			else echo "own check failed: $$step-$$grade"; fi; \
		done ) > $(BUILD)/signoff/own_$$grade.log 2>&1 & own_pids="$$own_pids $$!"; \
	done; \
	for grade in $(SIGNOFF_GRADES); do \
		config=signoff/$(TOP)$$([ $$grade = 6400 ] || echo _$$grade).toml; \
		echo "== sign-off $$config"; \
		if signoff run $$config $(SIGNOFF_FLAGS); then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed sign-off-$$grade"; fi; \
		for seed in $(SIGNOFF_DRC_SEEDS); do \
			echo "== drc $$config --seed $$seed"; \
			if signoff run $$config --only drc --seed $$seed --out $(BUILD)/signoff/drc_$${grade}_$$seed; then passed=$$((passed+1)); \
			else failed=$$((failed+1)); missed="$$missed drc-$$grade-$$seed"; fi; \
		done; \
	done; \
	for pid in $$own_pids; do wait $$pid; done; \
	for grade in $(SIGNOFF_GRADES); do \
		echo "== own checks GRADE=$$grade ($(BUILD)/signoff/own_$$grade.log)"; \
		grep -E "^(ok|FAIL|fail|SCAN|RESET|fault|largest optimism|own check)" $(BUILD)/signoff/own_$$grade.log; \
		for step in $(SIGNOFF_OWN_CHECKS); do \
			if grep -qx "own check passed: $$step-$$grade" $(BUILD)/signoff/own_$$grade.log; then passed=$$((passed+1)); \
			else failed=$$((failed+1)); missed="$$missed $$step-$$grade"; fi; \
		done; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each grade's base layout files against release 1.1's: the DEF, the netlist and the GDS with its
# time stamps cleared (eco/base_sums.py; eco/release-1.1.sums was written by it from a build of
# release 1.1)
base-sums: $(FLOW_FINAL).gds $(FLOW_FINAL).v
	$(PYTHON) eco/base_sums.py $(GRADE) $(FLOW_FINAL) > $(FLOW_DIR)/final/base.sums
	@grep -F -f $(FLOW_DIR)/final/base.sums eco/release-1.1.sums | diff - $(FLOW_DIR)/final/base.sums \
		&& echo "base-sums $(GRADE): the base layout is release 1.1's" \
		|| { echo "base-sums $(GRADE): the base layout differs from release 1.1's"; grep " $(GRADE) " eco/release-1.1.sums; cat $(FLOW_DIR)/final/base.sums; exit 1; }

# the release run of ECO 2: a clean tree, both grades' base layouts from synthesis side by side,
# each held to release 1.1's by base-sums, ECO 1 on each grade's routed database, then ECO 2 on each
# grade's ECO 1 layout with its views and picture (one grade after the other, since each grade's
# make also synthesizes the patched copy), the sign-off of each ECO 2 configuration in turn
# (SIGNOFF_FLAGS, SIGNOFF_DRC_SEEDS as above; DDR5-7200 first), with the own checks of both ECO 2
# layouts beside them.
# The base configurations are signed off by signoff-base. Each step runs even when an earlier one
# failed, and the last line counts them
SIGNOFF_ECO_CONFIGS := 7200:$(TOP)_7200_eco2 6400:$(TOP)_eco2
# once the DDR5-6400 floorplan is built, the DDR5-7200 grade's make takes its pins as they are, and
# once the patched copies are made, both grades' makes take them as they are, so that two makes side
# by side never write the same input sums
signoff_grade_opts = $$([ $$grade = 7200 ] && echo "-o $(BUILD)/flow/5_pins/5_pins.def")

.PHONY: signoff
signoff:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "signoff: the tree has changes that are not committed"; exit 1; }
	@echo "signoff: commit $$(git rev-parse --short HEAD), rebuilding both grades' base layouts, ECO 1, ECO 2, $(BUILD)/eco1 and $(BUILD)/eco2 from nothing"
	rm -rf $(BUILD)/flow $(BUILD)/flow_7200 $(BUILD)/eco1 $(BUILD)/eco2
	@mkdir -p $(BUILD)/signoff
	@passed=0; failed=0; missed=""; pids=""; own_pids=""; \
	echo "== floorplan 6400, whose pins the DDR5-7200 grade copies"; \
	$(MAKE) --no-print-directory floorplan GRADE=6400 > $(BUILD)/signoff/floorplan_6400.log 2>&1 || { failed=$$((failed+1)); missed="$$missed floorplan-6400"; }; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory $(signoff_grade_opts) final GRADE=$$grade > $(BUILD)/signoff/flow_$$grade.log 2>&1 & pids="$$pids $$grade:$$!"; \
	done; \
	for entry in $$pids; do \
		echo "== base layout $${entry%%:*}"; \
		if wait $${entry#*:}; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed layout-$${entry%%:*}"; tail -20 $(BUILD)/signoff/flow_$${entry%%:*}.log; fi; \
	done; \
	$(MAKE) --no-print-directory eco1-src > $(BUILD)/signoff/eco1_src.log 2>&1 || { failed=$$((failed+1)); missed="$$missed eco1-src"; cat $(BUILD)/signoff/eco1_src.log; }; \
	for grade in $(SIGNOFF_GRADES); do \
		echo "== base-sums $$grade"; \
		if $(MAKE) --no-print-directory $(signoff_grade_opts) base-sums GRADE=$$grade; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed base-sums-$$grade"; fi; \
	done; \
	pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory $(signoff_grade_opts) -o $(ECO1_SRC)/.applied eco1-final GRADE=$$grade > $(BUILD)/signoff/eco1_$$grade.log 2>&1 & pids="$$pids $$grade:$$!"; \
	done; \
	for entry in $$pids; do \
		echo "== ECO 1 $${entry%%:*}"; \
		if wait $${entry#*:}; then passed=$$((passed+1)); cat $(BUILD)/eco1/flow$$([ $${entry%%:*} = 6400 ] || echo _$${entry%%:*})/reports/eco1_figures.txt; \
		else failed=$$((failed+1)); missed="$$missed eco1-$${entry%%:*}"; tail -20 $(BUILD)/signoff/eco1_$${entry%%:*}.log; fi; \
	done; \
	$(MAKE) --no-print-directory -o $(ECO1_SRC)/.applied eco2-src > $(BUILD)/signoff/eco2_src.log 2>&1 || { failed=$$((failed+1)); missed="$$missed eco2-src"; cat $(BUILD)/signoff/eco2_src.log; }; \
	for grade in $(SIGNOFF_GRADES); do \
		echo "== ECO 2 $$grade"; \
		if $(MAKE) --no-print-directory $(signoff_grade_opts) -o $(ECO1_SRC)/.applied -o $(ECO2_SRC)/.applied eco2-final eco2-views eco2-picture GRADE=$$grade > $(BUILD)/signoff/eco2_$$grade.log 2>&1; then \
			passed=$$((passed+1)); cat $(BUILD)/eco2/flow$$([ $$grade = 6400 ] || echo _$$grade)/reports/eco2_figures.txt $(BUILD)/eco2/flow$$([ $$grade = 6400 ] || echo _$$grade)/reports/eco2_close_figures.txt; \
		else failed=$$((failed+1)); missed="$$missed eco2-$$grade"; tail -20 $(BUILD)/signoff/eco2_$$grade.log; fi; \
	done; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory eco2-own GRADE=$$grade ECO2_BUILT=1 > $(BUILD)/signoff/own_eco2_$$grade.log 2>&1 & own_pids="$$own_pids $$!"; \
	done; \
	for entry in $(SIGNOFF_ECO_CONFIGS); do \
		grade=$${entry%%:*}; config=signoff/$${entry#*:}.toml; \
		echo "== sign-off $$config"; \
		if signoff run $$config $(SIGNOFF_FLAGS); then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed sign-off-$${entry#*:}"; fi; \
		for seed in $(SIGNOFF_DRC_SEEDS); do \
			echo "== drc $$config --seed $$seed"; \
			if signoff run $$config --only drc --seed $$seed --out $(BUILD)/signoff/drc_$${entry#*:}_$$seed; then passed=$$((passed+1)); \
			else failed=$$((failed+1)); missed="$$missed drc-$${entry#*:}-$$seed"; fi; \
		done; \
	done; \
	for pid in $$own_pids; do wait $$pid; done; \
	for grade in $(SIGNOFF_GRADES); do \
		echo "== own checks of the ECO 2 layout GRADE=$$grade ($(BUILD)/signoff/own_eco2_$$grade.log)"; \
		grep -E "^(ok|FAIL|fail|SCAN|RESET|largest optimism|own check)" $(BUILD)/signoff/own_eco2_$$grade.log; \
		for step in $(ECO2_OWN_CHECKS); do \
			if grep -qx "own check passed: eco2-$$step-$$grade" $(BUILD)/signoff/own_eco2_$$grade.log; then passed=$$((passed+1)); \
			else failed=$$((failed+1)); missed="$$missed eco2-$$step-$$grade"; fi; \
		done; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
