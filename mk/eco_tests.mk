# each patch under eco/faults breaks the ECO's RTL change, or one bound of its runs, in a copy of
# the patched source; the run on the patch's "Run:" line must end with BENCH FAIL on that copy for
# a reason other than its name
ECO1_FAULT_DIR := $(ECO1_DIR)/faults
ECO1_FAULTS := $(basename $(notdir $(wildcard eco/faults/*.patch)))
# the bench's files as the copy names them
ECO1_FAULT_FILES = $(patsubst $(ECO1_SRC)/%,%,$(ECO1_BENCH_FILES))

.PHONY: eco1-bench-faults $(addprefix eco1-bench-fault-,$(ECO1_FAULTS))

eco1-bench-faults: $(ECO1_SRC)/.applied
	@fail=0; for fault in $(ECO1_FAULTS); do $(MAKE) --no-print-directory eco1-bench-fault-$$fault || fail=1; done; exit $$fail

$(addprefix eco1-bench-fault-,$(ECO1_FAULTS)): eco1-bench-fault-%: $(ECO1_SRC)/.applied
	@rm -rf $(ECO1_FAULT_DIR)/$* && mkdir -p $(ECO1_FAULT_DIR)/$*
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_FAULT_DIR)/$*/
	@cd $(ECO1_FAULT_DIR)/$* && patch -p1 -s < $(CURDIR)/eco/faults/$*.patch
	@cd $(ECO1_FAULT_DIR)/$* && $(VERILATOR_FAULT) -Mdir obj -o ../act_tracker_tb $(ECO1_FAULT_FILES) > build.log 2>&1 || (tail -20 build.log; false)
	@cd $(ECO1_FAULT_DIR)/$* && run=$$(sed -n 's/^Run: //p' $(CURDIR)/eco/faults/$*.patch | head -1); run=$${run:-$*}; \
	  timeout $(FAULT_SECONDS) ./act_tracker_tb +test=$$run $(call eco1_run_args,$$run) +period_ns=$(PERIOD_NS) > run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -1); \
	  printf '%-24s %-18s %-11s %s\n' $* $$run "$${verdict:-no verdict}" "$$(grep -m1 '^ERROR' run.log)"; \
	  ! grep -q '^ERROR no run named' run.log && [ "$$verdict" = "BENCH FAIL" ]
