SIGNOFF_CONFIG := signoff/act_tracker.toml
SIGNOFF_CHECKS_CI := lock,design,bench,mutants
PLACED_DEF := $(BUILD)/flow/6_place/6_place.def

.PHONY: test signoff-function signoff-early signoff

# each step of the test runs even when an earlier one failed; the last line counts them
TEST_STEPS := lock signoff-function place check-floorplan check-faults equivalence signoff-early

test:
	@passed=0; failed=0; missed=""; \
	for step in $(TEST_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG)
