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
ECO2_BENCH_RUNS := $(ECO1_BENCH_RUNS) deferred_victim fill_order fill_retry fill_write_full write_stall
ECO2_BENCH_FILES = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) $(wildcard $(ECO2_SRC)/model/macros/*.sv) $(wildcard $(ECO2_SRC)/model/cells/*.sv) $(wildcard $(ECO2_SRC)/model/ref/*.sv) $(wildcard $(ECO2_SRC)/tb/*.sv)
ECO2_BENCH_DIR := $(ECO2_DIR)/bench
# the project's own RTL bench adds the in-turn check at the miss units, which reads signals inside
# the design; it is built unoptimised, which takes minutes where an optimised build takes an hour,
# and its runs take seconds either way
ECO2_VERILATOR = $(VERILATOR_FAULT) +define+ECO2_FILL_MONITOR
ECO2_BENCH_BUILD = $(MAKE) --no-print-directory $(ECO2_BENCH_DIR)/act_tracker_tb BUILD=$(ECO2_DIR) BENCH_FILES="$(ECO2_BENCH_FILES)" VERILATOR_BENCH='$(ECO2_VERILATOR)'

# runs at eight miss entries, on a second build with the design and the model at that size
ECO2_BENCH8_RUNS := held_room write_stall_8 settled_stall settled_overflow
ECO2_BENCH8_DIR := $(ECO2_DIR)/bench_8
ECO2_BENCH8_DEFINES := +define+TB_MISS_ENTRIES=8
eco2_bench_dir = $$(case " $(ECO2_BENCH8_RUNS) " in *" $(1) "*) echo $(ECO2_BENCH8_DIR);; *) echo $(ECO2_BENCH_DIR);; esac)
eco2_run_defines = $$(case " $(ECO2_BENCH8_RUNS) " in *" $(1) "*) echo $(ECO2_BENCH8_DEFINES);; esac)

$(ECO2_BENCH8_DIR)/act_tracker_tb: $(ECO2_SRC)/.applied
	@mkdir -p $(@D)
	$(ECO2_VERILATOR) $(ECO2_BENCH8_DEFINES) -Mdir $(@D)/obj -o ../act_tracker_tb $(ECO2_BENCH_FILES) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# each run passes when its last line is BENCH PASS, as in make bench
eco2-bench: $(ECO2_SRC)/.applied
	@$(ECO2_BENCH_BUILD)
	@$(MAKE) --no-print-directory $(ECO2_BENCH8_DIR)/act_tracker_tb
	@fail=0; for run in $(ECO2_BENCH_RUNS) $(ECO2_BENCH8_RUNS); do \
	  start=$$(date +%s.%N); dir=$(call eco2_bench_dir,$$run); \
	  $$dir/act_tracker_tb +test=$$run $(call eco1_run_args,$$run) +period_ns=$(PERIOD_NS) > $$dir/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$run.log | tail -1); \
	  printf '%-16s %-11s %5.2f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

$(addprefix eco2-bench-,$(ECO2_BENCH_RUNS)): eco2-bench-%: $(ECO2_SRC)/.applied
	@$(ECO2_BENCH_BUILD)
	$(ECO2_BENCH_DIR)/act_tracker_tb +test=$* $(call eco1_run_args,$*) +period_ns=$(PERIOD_NS) | tee $(ECO2_BENCH_DIR)/$*.log | grep -v '^- '
	@grep -q '^BENCH PASS' $(ECO2_BENCH_DIR)/$*.log

$(addprefix eco2-bench-,$(ECO2_BENCH8_RUNS)): eco2-bench-%: $(ECO2_BENCH8_DIR)/act_tracker_tb
	$(ECO2_BENCH8_DIR)/act_tracker_tb +test=$* $(call eco1_run_args,$*) +period_ns=$(PERIOD_NS) | tee $(ECO2_BENCH8_DIR)/$*.log | grep -v '^- '
	@grep -q '^BENCH PASS' $(ECO2_BENCH8_DIR)/$*.log

# each patch under eco/eco2/faults takes one mended rule back out of a copy of the patched source;
# the run on the patch's "Run:" line must end with BENCH FAIL on that copy for a reason other than
# its name; a run at eight miss entries is built at that size
ECO2_FAULT_DIR := $(ECO2_DIR)/faults
ECO2_FAULTS := $(basename $(notdir $(wildcard eco/eco2/faults/*.patch)))
# the bench's files as the copy names them
ECO2_FAULT_FILES = $(patsubst $(ECO2_SRC)/%,%,$(ECO2_BENCH_FILES))

.PHONY: eco2-bench-faults $(addprefix eco2-bench-fault-,$(ECO2_FAULTS))

eco2-bench-faults: $(ECO2_SRC)/.applied
	@fail=0; for fault in $(ECO2_FAULTS); do $(MAKE) --no-print-directory eco2-bench-fault-$$fault || fail=1; done; exit $$fail

$(addprefix eco2-bench-fault-,$(ECO2_FAULTS)): eco2-bench-fault-%: $(ECO2_SRC)/.applied
	@rm -rf $(ECO2_FAULT_DIR)/$* && mkdir -p $(ECO2_FAULT_DIR)/$*
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_FAULT_DIR)/$*/
	@cd $(ECO2_FAULT_DIR)/$* && patch -p1 -s < $(CURDIR)/eco/eco2/faults/$*.patch
	@cd $(ECO2_FAULT_DIR)/$* && run=$$(sed -n 's/^Run: //p' $(CURDIR)/eco/eco2/faults/$*.patch | head -1); run=$${run:-$*}; \
	  $(ECO2_VERILATOR) $(call eco2_run_defines,$$run) -Mdir obj -o ../act_tracker_tb $(ECO2_FAULT_FILES) > build.log 2>&1 || (tail -20 build.log; false)
	@cd $(ECO2_FAULT_DIR)/$* && run=$$(sed -n 's/^Run: //p' $(CURDIR)/eco/eco2/faults/$*.patch | head -1); run=$${run:-$*}; \
	  timeout $(FAULT_SECONDS) ./act_tracker_tb +test=$$run $(call eco1_run_args,$$run) +period_ns=$(PERIOD_NS) > run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -1); \
	  printf '%-24s %-18s %-11s %s\n' $* $$run "$${verdict:-no verdict}" "$$(grep -m1 '^ERROR' run.log)"; \
	  ! grep -q '^ERROR no run named' run.log && [ "$$verdict" = "BENCH FAIL" ]

# lane 1's stage_fill with its next value inverted, a mutant that the mutation check leaves alive,
# proved equivalent to the row cache by induction on a miter of the two copies. The same miter must
# find a difference on a copy whose lane 1 loads the flag in read cycles
ECO2_STAGE_FILL_DIR := $(ECO2_DIR)/stage_fill
ECO2_STAGE_FILL_SAT := sat -tempinduct -prove-asserts -set-assumes -maxsteps 4

.PHONY: eco2-stage-fill

eco2-stage-fill: $(ECO2_SRC)/.applied
	@rm -rf $(ECO2_STAGE_FILL_DIR) && mkdir -p $(ECO2_STAGE_FILL_DIR)
	@for edit in original next_inverted condition_inverted; do \
	  $(PYTHON) eco/eco2/stage_fill/lane_copy.py $(ECO2_SRC)/rtl/row_cache.sv $$edit $(ECO2_STAGE_FILL_DIR)/$$edit.sv || exit 1; \
	done
	@for edit in next_inverted condition_inverted; do \
	  start=$$(date +%s); \
	  yosys -q -l $(ECO2_STAGE_FILL_DIR)/$$edit.log -p "read_slang -DEDITED=row_cache_$$edit $(ECO2_STAGE_FILL_DIR)/original.sv \
	    $(ECO2_STAGE_FILL_DIR)/$$edit.sv eco/eco2/stage_fill/miter.sv --top stage_fill_miter; hierarchy -top stage_fill_miter; proc; flatten; \
	    chformal -lower; opt -fast; $(ECO2_STAGE_FILL_SAT)" > /dev/null 2>&1; \
	  verdict=$$(grep -o -E 'Induction step proven: SUCCESS|model found for base case: FAIL' $(ECO2_STAGE_FILL_DIR)/$$edit.log | tail -1); \
	  printf '%-20s %-36s %4d s\n' $$edit "$${verdict:-no verdict}" $$(( $$(date +%s) - start )); \
	done
	@grep -q 'Induction step proven: SUCCESS' $(ECO2_STAGE_FILL_DIR)/next_inverted.log
	@grep -q 'model found for base case: FAIL' $(ECO2_STAGE_FILL_DIR)/condition_inverted.log

# the ECO's bench built against release 1.2's RTL (the ECO 1 copy): passes only when each of the
# ECO's runs ends with BENCH FAIL there, for a reason other than its name
ECO2_RELEASE_DIR := $(ECO2_DIR)/release
ECO2_RELEASE_RUNS := deferred_victim fill_order fill_retry
ECO2_RELEASE_FILES = $(patsubst $(ECO2_SRC)/rtl/%,$(ECO1_SRC)/rtl/%,$(ECO2_BENCH_FILES))

.PHONY: eco2-bench-release

$(ECO2_RELEASE_DIR)/act_tracker_tb: $(ECO1_SRC)/.applied $(ECO2_SRC)/.applied
	@mkdir -p $(@D)
	$(ECO2_VERILATOR) -Mdir $(@D)/obj -o ../act_tracker_tb $(ECO2_RELEASE_FILES) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

eco2-bench-release: $(ECO2_RELEASE_DIR)/act_tracker_tb
	@fail=0; for run in $(ECO2_RELEASE_RUNS); do \
	  timeout $(FAULT_SECONDS) $< +test=$$run $(call eco1_run_args,$$run) +period_ns=$(PERIOD_NS) > $(ECO2_RELEASE_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO2_RELEASE_DIR)/$$run.log | tail -1); \
	  printf '%-16s %-11s %s\n' $$run "$${verdict:-no verdict}" "$$(grep -m1 '^ERROR' $(ECO2_RELEASE_DIR)/$$run.log)"; \
	  { ! grep -q '^ERROR no run named' $(ECO2_RELEASE_DIR)/$$run.log && [ "$$verdict" = "BENCH FAIL" ]; } || fail=1; \
	done; exit $$fail

# synthesis of the patched copy with the grade's own settings: the ECO configuration's files.synth
ECO2_FLOW_DIR := $(ECO2_DIR)/flow$(GRADE_SUFFIX)

.PHONY: eco2-synth
eco2-synth: $(ECO2_SRC)/.applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO2_DIR) GRADE=$(GRADE) SYNTH_RTL="$(ECO2_RTL)"

# the ECO on a grade's ECO 1 routed database: the points of change found in its netlist, the ECO
# logic synthesized alone, and the edits written from both
ECO2_BASE_DIR := $(ECO1_FLOW_DIR)
ECO2_BASE := $(ECO1_FINAL)
ECO2_LOGIC_DIR := $(ECO2_FLOW_DIR)/logic
ECO2_LOGIC_RTL := eco/eco2/logic.sv
ECO2_LOGIC_MODULES := eco2_order eco2_fill_go eco2_room eco2_offer eco2_overflow eco2_forced eco2_hold
ECO2_PATCHED := $(ECO2_FLOW_DIR)/patch/$(TOP)
ECO2_FINAL := $(ECO2_FLOW_DIR)/final/$(TOP)
ECO2_SCRIPTS := $(ECO1_SCRIPTS)
ECO2_CLOSE_SCRIPTS := flow/eco_close.tcl flow/trunk_repair.tcl flow/trunk_wires.tcl flow/clock_tree.tcl flow/routed_timing.tcl flow/route_report.tcl
ECO2_ENV := ECO_NAME=eco2 ECO_SPARES=0

.PHONY: eco2-points eco2-layout eco2-final

$(ECO2_FLOW_DIR)/points.json: $(ECO2_BASE).v eco/eco2/find_points.py eco/netsim.py
	@mkdir -p $(@D)
	$(PYTHON) eco/eco2/find_points.py $< $@.new $(FLOW_LIB_FILES) > $(ECO2_FLOW_DIR)/points.log 2>&1 || { tail $(ECO2_FLOW_DIR)/points.log; exit 1; }
	@mv $@.new $@

$(ECO2_LOGIC_DIR)/inputs.sum: FORCE
	$(call input_sums,$(ECO2_LOGIC_RTL) $(FLOW_CELL_LIBS) mk/eco2.mk $(SYNTH_TOOL_FILES) tools/eco_logic.tcl,$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(ECO2_LOGIC_DIR)/done: $(ECO2_LOGIC_DIR)/inputs.sum
	@for module in $(ECO2_LOGIC_MODULES); do \
	  $(call eco_logic_run,$(ECO2_LOGIC_DIR),$$module,$(ECO2_LOGIC_RTL),speed) || exit 1; \
	done
	@touch $@

$(ECO2_FLOW_DIR)/edits.tcl: $(ECO2_FLOW_DIR)/points.json $(ECO2_LOGIC_DIR)/done eco/eco2/make_edits.py $(ECO2_SRC)/.applied
	$(MAKE) --no-print-directory eco2-synth GRADE=$(GRADE)
	$(PYTHON) eco/eco2/make_edits.py $< $(ECO2_FLOW_DIR)/synth/registers.tsv $(ECO2_LOGIC_DIR) $@.new
	@mv $@.new $@

$(ECO2_FLOW_DIR)/patch/inputs.sum: FORCE $(FLOW_RULES) $(ECO2_FLOW_DIR)/edits.tcl
	$(call input_sums,$(ECO2_SCRIPTS) $(FLOW_BACKEND_INPUTS) $(ECO2_BASE).odb $(ECO2_FLOW_DIR)/edits.tcl $(FLOW_LAYOUT_COMMON),$(TOOL_VERSIONS) $(ECO2_ENV))

$(ECO2_PATCHED).odb: $(ECO2_FLOW_DIR)/patch/inputs.sum
	@rm -f $@
	$(call layout_run,flow/eco1.tcl,$(ECO2_FLOW_DIR)/patch/eco2.log,$(ECO2_ENV) STAGE_OUT=$(ECO2_PATCHED) STAGE_IN=$(ECO2_BASE).odb \
		ECO_EDITS=$(ECO2_FLOW_DIR)/edits.tcl BASE_CHAINS=$(ECO2_BASE_DIR)/reports/scan_chains.txt \
		FLOW_REPORTS=$(ECO2_FLOW_DIR)/reports $(FLOW_BACKEND_ENV))

# the last setup misses of the routed patch, by threshold swaps that move no cell
$(ECO2_FLOW_DIR)/final/inputs.sum: FORCE $(ECO2_PATCHED).odb
	$(call input_sums,$(ECO2_CLOSE_SCRIPTS) $(FLOW_BACKEND_INPUTS) $(ECO2_PATCHED).odb $(FLOW_LAYOUT_COMMON),$(TOOL_VERSIONS) $(ECO2_ENV))

# the views' own make call keeps the final database as it is, so a new final drops the old views
$(ECO2_FINAL).odb: $(ECO2_FLOW_DIR)/final/inputs.sum
	@rm -f $@ && rm -rf $(ECO2_FLOW_DIR)/views
	$(call layout_run,flow/eco_close.tcl,$(ECO2_FLOW_DIR)/final/eco2_close.log,$(ECO2_ENV) STAGE_OUT=$(ECO2_FINAL) STAGE_IN=$(ECO2_PATCHED).odb \
		FLOW_REPORTS=$(ECO2_FLOW_DIR)/reports $(FLOW_BACKEND_ENV))
	@cat $(ECO2_FLOW_DIR)/reports/eco2_close_figures.txt

$(ECO2_FINAL).def $(ECO2_FINAL).v: $(ECO2_FINAL).odb ;

$(ECO2_FINAL).gds: $(ECO2_FINAL).def flow/gds.py $(FLOW_GDS_FILES)
	$(PYTHON_EXE) flow/gds.py $(TOP) $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@.new --lef $(FLOW_LEF_FILES) \
		--gds $(FLOW_GDS_FILES) --empty 'fakeram.*' > $(ECO2_FLOW_DIR)/final/gds.log 2>&1 || { tail $(ECO2_FLOW_DIR)/final/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO2_FLOW_DIR)/final/gds.log

eco2-points: $(ECO2_FLOW_DIR)/points.json
eco2-layout: $(ECO2_FINAL).odb
	@cat $(ECO2_FLOW_DIR)/reports/eco2_figures.txt
eco2-final: $(ECO2_FINAL).gds $(ECO2_FINAL).v

# the project's own checks on the ECO'd layout, as for ECO 1
ECO2_KEEP := $(foreach f,$(ECO2_FINAL).odb $(ECO2_FINAL).def $(ECO2_FINAL).v $(ECO2_FINAL).gds $(ECO2_FLOW_DIR)/final/inputs.sum \
	$(ECO2_PATCHED).odb $(ECO2_FLOW_DIR)/patch/inputs.sum \
	$(ECO2_FLOW_DIR)/synth/$(TOP).v $(ECO2_FLOW_DIR)/synth/inputs.sum,-o $(f))
# the starting utilization is the floorplan's, from the netlist that fixed the outline at RTL freeze:
# the ECO cannot move the outline, and its own cells count in the end utilization
ECO2_CHECK_VARS := FLOW_DIR=$(ECO2_FLOW_DIR) GATE_SIM_DIR=$(ECO2_DIR)/sim$(GRADE_SUFFIX) SIGNOFF_NAME=$(TOP)$(GRADE_SUFFIX)_eco2 \
	START_NETLIST=$(BUILD)/flow$(GRADE_SUFFIX)/synth/$(TOP).v
ECO2_OWN_CHECKS := $(ECO1_OWN_CHECKS)

.PHONY: eco2-own eco2-views-commit $(addprefix eco2-,$(ECO2_OWN_CHECKS))

ECO2_CHECK_DEPS := $(if $(ECO2_BUILT),,$(ECO2_FINAL).gds $(ECO2_FINAL).v)
$(addprefix eco2-,$(ECO2_OWN_CHECKS)): eco2-%: $(ECO2_CHECK_DEPS)
	$(MAKE) --no-print-directory $(ECO2_KEEP) rules $* GRADE=$(GRADE) $(ECO2_CHECK_VARS)

# each check runs even when an earlier one failed; the last line counts them
eco2-own:
	@passed=0; failed=0; missed=""; \
	for step in $(ECO2_OWN_CHECKS); do \
		echo "== eco2-$$step GRADE=$(GRADE)"; \
		if $(MAKE) --no-print-directory eco2-$$step GRADE=$(GRADE); then passed=$$((passed+1)); echo "own check passed: eco2-$$step-$(GRADE)"; \
		else failed=$$((failed+1)); missed="$$missed eco2-$$step-$(GRADE)"; echo "own check failed: eco2-$$step-$(GRADE)"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

eco2-views-commit: eco2-views
	@mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(ECO2_FLOW_DIR)/views/$(TOP)$$view views/$(TOP)$(GRADE_SUFFIX)_eco2$$view; done

# the trial of the patch on the ECO 1 database with its clock tree, before any routing: its cell
# count and worst paths set the ECO's targets
ECO2_TRIAL_DIR := $(ECO2_FLOW_DIR)/trial

.PHONY: eco2-trial
eco2-trial: $(ECO2_FLOW_DIR)/edits.tcl $(ECO2_BASE).odb $(FLOW_RULES)
	@rm -f $(ECO2_TRIAL_DIR)/trial.odb $(ECO2_TRIAL_DIR)/trial.v && mkdir -p $(ECO2_TRIAL_DIR)
	$(call layout_run,flow/eco1.tcl,$(ECO2_TRIAL_DIR)/trial.log,$(ECO2_ENV) ECO_TRIAL=1 ECO_TRIAL_ROUTED=1 STAGE_OUT=$(ECO2_TRIAL_DIR)/trial STAGE_IN=$(ECO2_BASE).odb \
		ECO_EDITS=$(ECO2_FLOW_DIR)/edits.tcl BASE_CHAINS=$(ECO2_BASE_DIR)/reports/scan_chains.txt \
		FLOW_REPORTS=$(ECO2_TRIAL_DIR) $(FLOW_BACKEND_ENV))
	@test -f $(ECO2_TRIAL_DIR)/trial.v || { echo "eco2-trial: no netlist written"; exit 1; }
	@cat $(ECO2_TRIAL_DIR)/eco2_trial.txt

# picture of the ECO'd layout: the patch's cells and its new flops over the ECO 1 layout
ECO2_FLOP_PATTERNS := {*.pointer\[*} {*.nearer_lane*} {*.held_write*} {*.forced*} {*.fill_retry_write*}

.PHONY: eco2-picture
eco2-picture: $(ECO2_FLOW_DIR)/act_tracker_eco2.png

$(ECO2_FLOW_DIR)/act_tracker_eco2.png: $(ECO2_FINAL).def flow/picture_eco.tcl $(ECO2_FLOW_DIR)/edits.tcl
	DEF_FILE=$(abspath $<) IMAGE=$(realpath $(@D))/$(@F) QT_QPA_PLATFORM=offscreen ECO_FLOP_PATTERNS='$(ECO2_FLOP_PATTERNS)' \
		ECO_CELLS="$$(sed -n 's/^eco_cell {\{0,1\}\([^ }]*\)}\{0,1\} .*/\1/p' $(ECO2_FLOW_DIR)/edits.tcl)" \
		openroad -gui -no_init -no_splash flow/picture_eco.tcl < /dev/null > $(ECO2_FLOW_DIR)/picture_eco.log 2>&1 || { tail $(ECO2_FLOW_DIR)/picture_eco.log; exit 1; }
