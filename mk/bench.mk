BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload hit_latency splits spacing hammer_fill window_slow backpressure skewed starved_macro registers mc_reset h_reset out_of_order first_transfer core_in_reset ctrl_after_reset cross_channel victim_refresh c1_join_cap c2_held_head c3_victim_flight c4_disable_owed c5_request_rate table_first table_stall table_stall_held victim_cascade queue_level held_fill_order
BENCH_FILES = $(wildcard rtl/*.sv) $(wildcard model/macros/*.sv) $(wildcard model/cells/*.sv) $(wildcard model/ref/*.sv) $(wildcard tb/*.sv)
PERIOD_NS ?= 1.25
VERILATOR_BENCH ?= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top act_tracker_tb

.PHONY: bench bench-sim $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-sim-,$(BENCH_RUNS))

$(BENCH_DIR)/act_tracker_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) -Mdir $(BENCH_DIR)/obj -o ../act_tracker_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

# each run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/act_tracker_tb
	@fail=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/act_tracker_tb +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-14s %-11s %5.2f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/act_tracker_tb
	$(BENCH_DIR)/act_tracker_tb +test=$* +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$*.log | grep -v '^- '
	@grep -q '^BENCH PASS' $(BENCH_DIR)/$*.log

# the same runs in the simulator, in four states
bench-sim: $(BENCH_DIR)/files.f
	@fail=0; for run in $(BENCH_RUNS); do \
	  $(SIM_BENCH) $(BENCH_DIR)/files.f +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/sim-$$run.log 2>&1 || fail=1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/sim-$$run.log | tail -1); \
	  printf '%-14s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

$(addprefix bench-sim-,$(BENCH_RUNS)): bench-sim-%: $(BENCH_DIR)/files.f
	$(SIM_BENCH) $(BENCH_DIR)/files.f +test=$* +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/sim-$*.log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/sim-$*.log

# each patch under tests/faults takes one fix of the throttle change out of a copy of the RTL, puts
# in a mutant that the sign-off's mutant check left alive, or takes one bound out of the bench; the
# run of the same name, or the one on the patch's "Run:" line, must end with BENCH FAIL on that copy
# for a reason other than its name
BENCH_FAULT_DIR := $(BUILD)/faults
BENCH_FAULTS := $(basename $(notdir $(wildcard tests/faults/*.patch)))
FAULT_SECONDS ?= 300
# the faulty copies are built without optimisation, which takes a quarter of the time
VERILATOR_FAULT ?= $(VERILATOR_BENCH) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench-faults $(addprefix bench-fault-,$(BENCH_FAULTS))

bench-faults:
	@fail=0; for fault in $(BENCH_FAULTS); do $(MAKE) --no-print-directory bench-fault-$$fault || fail=1; done; exit $$fail

$(addprefix bench-fault-,$(BENCH_FAULTS)): bench-fault-%:
	@rm -rf $(BENCH_FAULT_DIR)/$* && mkdir -p $(BENCH_FAULT_DIR)/$*
	@cp -r rtl model tb $(BENCH_FAULT_DIR)/$*/
	@cd $(BENCH_FAULT_DIR)/$* && patch -p1 -s < $(CURDIR)/tests/faults/$*.patch
	@cd $(BENCH_FAULT_DIR)/$* && $(VERILATOR_FAULT) -Mdir obj -o ../act_tracker_tb $(BENCH_FILES) > build.log 2>&1 || (tail -20 build.log; false)
	@cd $(BENCH_FAULT_DIR)/$* && run=$$(sed -n 's/^Run: //p' $(CURDIR)/tests/faults/$*.patch | head -1); run=$${run:-$*}; \
	  timeout $(FAULT_SECONDS) ./act_tracker_tb +test=$$run +period_ns=$(PERIOD_NS) > run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -1); \
	  printf '%-22s %-18s %-11s %s\n' $* $$run "$${verdict:-no verdict}" "$$(grep -m1 '^ERROR' run.log)"; \
	  ! grep -q '^ERROR no run named' run.log && [ "$$verdict" = "BENCH FAIL" ]
