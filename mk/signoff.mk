SIGNOFF_CONFIG := signoff/act_tracker.toml
SIGNOFF_CHECKS_CI := lock,design,bench,coverage,mutants
PLACED_DEF := $(BUILD)/flow/6_place/6_place.def

.PHONY: test signoff-function signoff-early signoff

# each step of the test runs even when an earlier one failed; the last line counts them. The
# sign-off's function checks, the longest step, run beside the layout steps and are waited for
TEST_STEPS := lock place check-floorplan check-faults equivalence signoff-early
TEST_FUNCTION_LOG := $(BUILD)/signoff/function.log

test:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory signoff-function > $(TEST_FUNCTION_LOG) 2>&1 & function_pid=$$!; \
	passed=0; failed=0; missed=""; \
	for step in $(TEST_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	echo "== signoff-function"; \
	if wait $$function_pid; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed signoff-function"; fi; \
	cat $(TEST_FUNCTION_LOG); \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# the release run: a clean tree, every layout step from synthesis, the sign-off and the project's own
# checks; each step runs even when an earlier one failed, and the last line counts them
# SIGNOFF_FLAGS takes the sign-off's own options, such as --release or --record
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS := check-manufacturing check-clocks check-cells scan-sim reset-sim check-faults scan-sim-fault reset-sim-fault \
	check-abstract check-abstract-fault views-rules model-compare model-compare-fault

signoff:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "signoff: the tree has changes that are not committed"; exit 1; }
	@echo "signoff: commit $$(git rev-parse --short HEAD), rebuilding $(BUILD)/flow and $(BUILD)/sim from nothing"
	rm -rf $(BUILD)/flow $(BUILD)/sim
	$(MAKE) --no-print-directory final views
	@passed=0; failed=0; missed=""; \
	echo "== sign-off"; \
	if signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed sign-off"; fi; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
