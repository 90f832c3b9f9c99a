# Functional ECO 1: the programmable hold limit (HOLD_CYCLES), brought into both grades' routed
# databases. rtl/, tb/ and model/ keep release 1.1's source, so the base databases rebuild unchanged;
# eco/rtl.patch and eco/tb.patch are applied to a copy under $(ECO1_DIR)/src, which the ECO's
# synthesis, bench, coverage and sign-off read.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_SRC_FILES := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f) $(wildcard model/ref/*.sv) $(wildcard model/macros/*.sv) $(wildcard model/cells/*.sv))
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
# the ECO's database of each grade: $(ECO1_DIR)/flow (DDR5-6400) or $(ECO1_DIR)/flow_7200
ECO1_FLOW_DIR := $(ECO1_DIR)/flow$(GRADE_SUFFIX)

.PHONY: eco1-src eco1-synth eco1-bench

eco1-src: $(ECO1_SRC)/.applied

$(ECO1_DIR)/src.sum: FORCE
	$(call input_sums,$(ECO1_SRC_FILES) $(wildcard $(ECO1_PATCHES)) mk/eco.mk,)

# a patch that does not apply whole, or is missing, stops the build
$(ECO1_SRC)/.applied: $(ECO1_DIR)/src.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/model
	@cp -r rtl tb $(ECO1_SRC)/ && cp -r model/ref model/macros model/cells $(ECO1_SRC)/model/
	@for p in $(ECO1_PATCHES); do \
	  test -f $$p || { echo "eco1: $$p is missing"; exit 1; }; \
	  (cd $(ECO1_SRC) && patch -p1 -s --no-backup-if-mismatch -r - < $(CURDIR)/$$p) || { echo "eco1: $$p does not apply"; exit 1; }; \
	done
	@! find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep . || { echo "eco1: rejected hunks"; exit 1; }
	@touch $@

# synthesis of the patched copy with the grade's own settings: the ECO configuration's files.synth
eco1-synth: $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_DIR) GRADE=$(GRADE) SYNTH_RTL="$(ECO1_RTL)"

# every bench run of release 1.1 and the ECO's own, on the patched copy
ECO1_BENCH_RUNS := $(BENCH_RUNS) hold_register hold_timer hold_trc_spacing hold_7200
ECO1_BENCH_FILES = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)) $(wildcard $(ECO1_SRC)/model/macros/*.sv) $(wildcard $(ECO1_SRC)/model/cells/*.sv) $(wildcard $(ECO1_SRC)/model/ref/*.sv) $(wildcard $(ECO1_SRC)/tb/*.sv)

# hold_7200 runs mc_clk at the DDR5-7200 period by its own plusarg, as in eco/design.json; a run's
# own plusargs are RUN:+ARG=VALUE entries
ECO1_BENCH_RUN_ARGS := hold_7200:+grade_period_ns=1.111
eco1_run_args = $$(for e in $(ECO1_BENCH_RUN_ARGS); do [ "$${e%%:*}" = "$(1)" ] && printf ' %s' "$${e\#*:}"; done)
ECO1_BENCH_DIR := $(ECO1_DIR)/bench
ECO1_BENCH_BUILD = $(MAKE) --no-print-directory $(ECO1_BENCH_DIR)/act_tracker_tb BUILD=$(ECO1_DIR) BENCH_FILES="$(ECO1_BENCH_FILES)"

# each run passes when its last line is BENCH PASS, as in make bench
eco1-bench: $(ECO1_SRC)/.applied
	@$(ECO1_BENCH_BUILD)
	@fail=0; for run in $(ECO1_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(ECO1_BENCH_DIR)/act_tracker_tb +test=$$run $(call eco1_run_args,$$run) +period_ns=$(PERIOD_NS) > $(ECO1_BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-16s %-11s %5.2f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

$(addprefix eco1-bench-,$(ECO1_BENCH_RUNS)): eco1-bench-%: $(ECO1_SRC)/.applied
	@$(ECO1_BENCH_BUILD)
	$(ECO1_BENCH_DIR)/act_tracker_tb +test=$* $(call eco1_run_args,$*) +period_ns=$(PERIOD_NS) | tee $(ECO1_BENCH_DIR)/$*.log | grep -v '^- '
	@grep -q '^BENCH PASS' $(ECO1_BENCH_DIR)/$*.log

# the ECO on a grade's routed database: the base final layout of the grade, the points of change
# found in its netlist, the ECO logic synthesized alone, and the edits written from both
ECO1_BASE_DIR ?= $(FLOW_DIR)
ECO1_BASE := $(ECO1_BASE_DIR)/final/$(TOP)
ECO1_LOGIC_DIR := $(ECO1_FLOW_DIR)/logic
ECO1_LOGIC_MODULES := eco1_register_file eco1_register_file_wide eco1_core eco1_timer
ECO1_FINAL := $(ECO1_FLOW_DIR)/final/$(TOP)
ECO1_SCRIPTS := flow/eco1.tcl flow/eco1_edit.tcl flow/trunk_repair.tcl flow/trunk_wires.tcl flow/clock_tree.tcl flow/routed_timing.tcl flow/route_report.tcl
PYTHON ?= python3

.PHONY: eco1-points eco1-layout eco1-final

$(ECO1_FLOW_DIR)/points.json: $(ECO1_BASE).v eco/find_points.py eco/netsim.py
	@mkdir -p $(@D)
	$(PYTHON) eco/find_points.py $< $@.new $(FLOW_LIB_FILES) > $(ECO1_FLOW_DIR)/points.log 2>&1 || { tail $(ECO1_FLOW_DIR)/points.log; exit 1; }
	@mv $@.new $@

$(ECO1_LOGIC_DIR)/inputs.sum: FORCE
	$(call input_sums,eco/eco1_logic.sv $(FLOW_CELL_LIBS) mk/eco.mk $(SYNTH_TOOL_FILES) tools/eco_logic.tcl,$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(ECO1_LOGIC_DIR)/done: $(ECO1_LOGIC_DIR)/inputs.sum
	@for module in $(ECO1_LOGIC_MODULES); do \
	  $(call eco_logic_run,$(ECO1_LOGIC_DIR),$$module) || exit 1; \
	done
	@touch $@

$(ECO1_FLOW_DIR)/edits.tcl: $(ECO1_FLOW_DIR)/points.json $(ECO1_LOGIC_DIR)/done eco/make_edits.py $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory eco1-synth GRADE=$(GRADE)
	$(PYTHON) eco/make_edits.py $< $(ECO1_FLOW_DIR)/synth/registers.tsv $(ECO1_LOGIC_DIR) $@.new
	@mv $@.new $@

$(ECO1_FLOW_DIR)/final/inputs.sum: FORCE $(FLOW_RULES) $(ECO1_FLOW_DIR)/edits.tcl
	$(call input_sums,$(ECO1_SCRIPTS) $(FLOW_BACKEND_INPUTS) $(ECO1_BASE).odb $(ECO1_FLOW_DIR)/edits.tcl $(FLOW_LAYOUT_COMMON),$(TOOL_VERSIONS))

# the views' own make call keeps the final database as it is, so a new final drops the old views
$(ECO1_FINAL).odb: $(ECO1_FLOW_DIR)/final/inputs.sum
	@rm -f $@ && rm -rf $(ECO1_FLOW_DIR)/views
	$(call layout_run,flow/eco1.tcl,$(ECO1_FLOW_DIR)/final/eco1.log,STAGE_OUT=$(ECO1_FINAL) STAGE_IN=$(ECO1_BASE).odb \
		ECO_EDITS=$(ECO1_FLOW_DIR)/edits.tcl BASE_CHAINS=$(ECO1_BASE_DIR)/reports/scan_chains.txt \
		FLOW_REPORTS=$(ECO1_FLOW_DIR)/reports $(FLOW_BACKEND_ENV))

$(ECO1_FINAL).def $(ECO1_FINAL).v: $(ECO1_FINAL).odb ;

$(ECO1_FINAL).gds: $(ECO1_FINAL).def flow/gds.py $(FLOW_GDS_FILES)
	$(PYTHON_EXE) flow/gds.py $(TOP) $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@.new --lef $(FLOW_LEF_FILES) \
		--gds $(FLOW_GDS_FILES) --empty 'fakeram.*' > $(ECO1_FLOW_DIR)/final/gds.log 2>&1 || { tail $(ECO1_FLOW_DIR)/final/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO1_FLOW_DIR)/final/gds.log

eco1-points: $(ECO1_FLOW_DIR)/points.json
eco1-layout: $(ECO1_FINAL).odb
	@cat $(ECO1_FLOW_DIR)/reports/eco1_figures.txt
eco1-final: $(ECO1_FINAL).gds $(ECO1_FINAL).v

# the project's own checks on the ECO'd layout: the base targets, pointed at the ECO's folder; -o
# keeps make from building the ECO's final database or netlist by the base flow's rules
ECO1_KEEP := $(foreach f,$(ECO1_FINAL).odb $(ECO1_FINAL).def $(ECO1_FINAL).v $(ECO1_FINAL).gds $(ECO1_FLOW_DIR)/final/inputs.sum \
	$(ECO1_FLOW_DIR)/synth/$(TOP).v $(ECO1_FLOW_DIR)/synth/inputs.sum,-o $(f))
ECO1_CHECK_VARS := FLOW_DIR=$(ECO1_FLOW_DIR) GATE_SIM_DIR=$(ECO1_DIR)/sim$(GRADE_SUFFIX) SIGNOFF_NAME=$(TOP)$(GRADE_SUFFIX)_eco1
ECO1_OWN_CHECKS := check-manufacturing check-clocks check-cells scan-sim reset-sim views check-abstract views-rules model-compare

.PHONY: eco1-own eco1-views-commit $(addprefix eco1-,$(ECO1_OWN_CHECKS))

# each check builds the rules file in the ECO's folder first (the same rules as the base's), since
# the views read it without naming it
# ECO1_BUILT=1 takes the ECO's final files as built, so that the checks of both grades can run side
# by side without walking the base stages, whose input sums two makes would write at once
ECO1_CHECK_DEPS := $(if $(ECO1_BUILT),,$(ECO1_FINAL).gds $(ECO1_FINAL).v)
$(addprefix eco1-,$(ECO1_OWN_CHECKS)): eco1-%: $(ECO1_CHECK_DEPS)
	$(MAKE) --no-print-directory $(ECO1_KEEP) rules $* GRADE=$(GRADE) $(ECO1_CHECK_VARS)

# each check runs even when an earlier one failed; the last line counts them
eco1-own:
	@passed=0; failed=0; missed=""; \
	for step in $(ECO1_OWN_CHECKS); do \
		echo "== eco1-$$step GRADE=$(GRADE)"; \
		if $(MAKE) --no-print-directory eco1-$$step GRADE=$(GRADE); then passed=$$((passed+1)); echo "own check passed: eco1-$$step-$(GRADE)"; \
		else failed=$$((failed+1)); missed="$$missed eco1-$$step-$(GRADE)"; echo "own check failed: eco1-$$step-$(GRADE)"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

eco1-views-commit: eco1-views
	@mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(ECO1_FLOW_DIR)/views/$(TOP)$$view views/$(TOP)$(GRADE_SUFFIX)_eco1$$view; done

# the trial of the patch on the grade's placed database, before the routed one: its cell count and
# worst paths set the ECO's targets
ECO1_TRIAL_DIR := $(ECO1_FLOW_DIR)/trial
ECO1_PLACED := $(ECO1_BASE_DIR)/7_detail_place/7_detail_place

.PHONY: eco1-trial

$(ECO1_TRIAL_DIR)/placed.v: $(ECO1_PLACED).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(call layout_run,flow/write_netlist.tcl,$(ECO1_TRIAL_DIR)/write_netlist.log,STAGE_IN=$< NETLIST_OUT=$@)

$(ECO1_TRIAL_DIR)/points.json: $(ECO1_TRIAL_DIR)/placed.v eco/find_points.py eco/netsim.py
	$(PYTHON) eco/find_points.py $< $@.new $(FLOW_LIB_FILES) > $(ECO1_TRIAL_DIR)/points.log 2>&1 || { tail $(ECO1_TRIAL_DIR)/points.log; exit 1; }
	@mv $@.new $@

# the trial needs no routed database: the patched synthesis gives the new registers' clock nets
$(ECO1_TRIAL_DIR)/edits.tcl: $(ECO1_TRIAL_DIR)/points.json $(ECO1_LOGIC_DIR)/done eco/make_edits.py $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory eco1-synth GRADE=$(GRADE)
	$(PYTHON) eco/make_edits.py $< $(ECO1_FLOW_DIR)/synth/registers.tsv $(ECO1_LOGIC_DIR) $@.new
	@mv $@.new $@

# the trial's database and netlist ($(ECO1_TRIAL_DIR)/trial.odb and .v), its figures and worst paths
eco1-trial: $(ECO1_TRIAL_DIR)/edits.tcl $(ECO1_PLACED).odb $(FLOW_RULES)
	@rm -f $(ECO1_TRIAL_DIR)/trial.odb $(ECO1_TRIAL_DIR)/trial.v
	$(call layout_run,flow/eco1.tcl,$(ECO1_TRIAL_DIR)/trial.log,ECO_TRIAL=1 STAGE_OUT=$(ECO1_TRIAL_DIR)/trial STAGE_IN=$(ECO1_PLACED).odb \
		ECO_EDITS=$(ECO1_TRIAL_DIR)/edits.tcl BASE_CHAINS=$(ECO1_BASE_DIR)/reports/scan_chains.txt \
		FLOW_REPORTS=$(ECO1_TRIAL_DIR) $(FLOW_BACKEND_ENV))
	@test -f $(ECO1_TRIAL_DIR)/trial.v || { echo "eco1-trial: no netlist written"; exit 1; }
	@cat $(ECO1_TRIAL_DIR)/eco1_trial.txt

# picture of the ECO'd layout: the patch's cells, its new flops and the spare gates over the base
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW_DIR)/act_tracker_eco1.png

$(ECO1_FLOW_DIR)/act_tracker_eco1.png: $(ECO1_FINAL).def flow/picture_eco.tcl $(ECO1_FLOW_DIR)/edits.tcl
	DEF_FILE=$(abspath $<) IMAGE=$(realpath $(@D))/$(@F) QT_QPA_PLATFORM=offscreen ECO_CELLS="$$(sed -n 's/^eco_cell {\{0,1\}\([^ }]*\)}\{0,1\} .*/\1/p' $(ECO1_FLOW_DIR)/edits.tcl)" \
		openroad -gui -no_init -no_splash flow/picture_eco.tcl < /dev/null > $(ECO1_FLOW_DIR)/picture_eco.log 2>&1 || { tail $(ECO1_FLOW_DIR)/picture_eco.log; exit 1; }
