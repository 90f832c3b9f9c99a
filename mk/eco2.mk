# Functional ECO 2: a deferred request that is never sent, and a ready fill that waits past the
# longest fill wait. The patches of eco/eco2/ are applied after ECO 1's (eco/rtl.patch,
# eco/tb.patch) to a copy under $(ECO2_DIR)/src, which the ECO's synthesis, bench and sign-off
# read; rtl/, tb/ and model/ keep release 1.1's source.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco2-src eco2-bench

eco2-src: $(ECO2_SRC)/.applied

$(ECO2_DIR)/src.sum: FORCE
	$(call input_sums,$(ECO1_SRC_FILES) $(wildcard $(ECO2_PATCHES)) mk/eco.mk mk/eco2.mk,)

# a patch that does not apply whole, or is missing, stops the build
$(ECO2_SRC)/.applied: $(ECO2_DIR)/src.sum
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/model
	@cp -r rtl tb $(ECO2_SRC)/ && cp -r model/ref model/macros model/cells $(ECO2_SRC)/model/
	@for p in $(ECO2_PATCHES); do \
	  test -f $$p || { echo "eco2: $$p is missing"; exit 1; }; \
	  (cd $(ECO2_SRC) && patch -p1 -s --no-backup-if-mismatch -r - < $(CURDIR)/$$p) || { echo "eco2: $$p does not apply"; exit 1; }; \
	done
	@! find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep . || { echo "eco2: rejected hunks"; exit 1; }
	@touch $@

# every bench run of release 1.2 and the ECO's own, on the patched copy
ECO2_BENCH_RUNS := $(ECO1_BENCH_RUNS) deferred_victim fill_order
ECO2_BENCH_FILES = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) $(wildcard $(ECO2_SRC)/model/macros/*.sv) $(wildcard $(ECO2_SRC)/model/cells/*.sv) $(wildcard $(ECO2_SRC)/model/ref/*.sv) $(wildcard $(ECO2_SRC)/tb/*.sv)
ECO2_BENCH_DIR := $(ECO2_DIR)/bench
ECO2_BENCH_BUILD = $(MAKE) --no-print-directory $(ECO2_BENCH_DIR)/act_tracker_tb BUILD=$(ECO2_DIR) BENCH_FILES="$(ECO2_BENCH_FILES)"

# each run passes when its last line is BENCH PASS, as in make bench
eco2-bench: $(ECO2_SRC)/.applied
	@$(ECO2_BENCH_BUILD)
	@fail=0; for run in $(ECO2_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(ECO2_BENCH_DIR)/act_tracker_tb +test=$$run $(call eco1_run_args,$$run) +period_ns=$(PERIOD_NS) > $(ECO2_BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO2_BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-16s %-11s %5.2f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

$(addprefix eco2-bench-,$(ECO2_BENCH_RUNS)): eco2-bench-%: $(ECO2_SRC)/.applied
	@$(ECO2_BENCH_BUILD)
	$(ECO2_BENCH_DIR)/act_tracker_tb +test=$* $(call eco1_run_args,$*) +period_ns=$(PERIOD_NS) | tee $(ECO2_BENCH_DIR)/$*.log | grep -v '^- '
	@grep -q '^BENCH PASS' $(ECO2_BENCH_DIR)/$*.log
