# checked database, netlist and parasitics; a DEF or the layout tool's own database
STAGE_DB ?= $(FLOW_DIR)/final/$(TOP).def
START_NETLIST ?= $(SYNTH_NETLIST)
SLOW_SPEF ?= $(FLOW_DIR)/final/$(TOP)_slow.spef
CHECK_REPORTS ?= $(FLOW_REPORTS)
CHECK_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
CHECK_TARGETS := check-manufacturing check-clocks check-cells

.PHONY: $(CHECK_TARGETS)

# the checks are serial, so they take fewer threads than the stages
$(CHECK_TARGETS): FLOW_THREADS := 4

check_db_env = $(if $(filter %.def,$(STAGE_DB)),DEF_IN=$(STAGE_DB),STAGE_IN=$(STAGE_DB))

# report name, script, further environment settings
define check_run
	@test -f $(STAGE_DB) || { echo "$(1): no database $(STAGE_DB)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	$(call layout_run,flow/$(2).tcl,$(CHECK_REPORTS)/$(1).log,$(check_db_env) CHECK_COMMIT=$(CHECK_COMMIT) CHECK_REPORT=$(CHECK_REPORTS)/$(1).rpt $(3))
	@cat $(CHECK_REPORTS)/$(1).rpt
endef

check-manufacturing: $(FLOW_RULES)
	$(call check_run,manufacturing,check_manufacturing,)

check-clocks: $(FLOW_RULES)
	$(call check_run,clocks,clock_report,SLOW_SPEF=$(if $(wildcard $(SLOW_SPEF)),$(SLOW_SPEF)))

check-cells: $(FLOW_RULES)
	@test -f $(START_NETLIST) || { echo "check-cells: no synthesized netlist $(START_NETLIST)"; exit 1; }
	$(call check_run,cells,check_cells,START_NETLIST=$(START_NETLIST))

# each check runs on a faulty copy of a database and must fail with the lines in tests/faults/expected
FAULT_DIR := $(FLOW_DIR)/faults
FAULT_BASE ?= $(FLOW_PLACED).odb
FAULTS := manufacturing clocks cells

# the clock fault needs a built tree, since before it every sink's arrival is an estimate of an
# unbuffered net and the SRAM pin need not be the latest
FAULT_TREE_BASE ?= $(FLOW_DIR)/8_cts/8_cts.odb
fault_base = $(if $(filter clocks,$(1)),$(FAULT_TREE_BASE),$(FAULT_BASE))

define fault_run
	$(call layout_run,tests/faults/$(1).tcl,$(FAULT_DIR)/$(1).log,STAGE_IN=$(call fault_base,$(1)) FAULT_OUT=$(FAULT_DIR)/$(1).odb)
	@if $(MAKE) --no-print-directory check-$(1) STAGE_DB=$(FAULT_DIR)/$(1).odb CHECK_REPORTS=$(FAULT_DIR)/reports SLOW_SPEF= \
		> $(FAULT_DIR)/$(1).out 2>&1; then echo "fault $(1): the check passed"; exit 1; fi
	@tests/faults/expect.sh $(1) $(FAULT_DIR)/reports/$(1).rpt

endef

.PHONY: check-faults
check-faults: FLOW_THREADS := 4
check-faults: $(FLOW_RULES) $(FAULT_TREE_BASE)
	@test -f $(FAULT_BASE) || { echo "check-faults: no database $(FAULT_BASE)"; exit 1; }
	@mkdir -p $(FAULT_DIR)
	$(foreach fault,$(FAULTS),$(call fault_run,$(fault)))

# the ECO stage's trunk repair on a routed copy with a trunk wire pushed to M3: without repair rounds
# the stage must stop, and with them the manufacturability check must pass on its output
TRUNK_FAULT_DIR := $(FAULT_DIR)/trunk_repair
TRUNK_FAULT_BASE ?= $(FLOW_DIR)/11_eco/11_eco.odb
TRUNK_REPAIR_ROUNDS ?=

.PHONY: check-trunk-repair trunk-repair-run
trunk-repair-run:
	$(call layout_run,flow/eco.tcl,$(TRUNK_FAULT_DIR)/$(TRUNK_RUN).log,STAGE_IN=$(TRUNK_FAULT_DIR)/fault.odb \
		STAGE_OUT=$(TRUNK_FAULT_DIR)/$(TRUNK_RUN) FLOW_REPORTS=$(TRUNK_FAULT_DIR)/reports \
		$(if $(TRUNK_REPAIR_ROUNDS),TRUNK_REPAIR_ROUNDS=$(TRUNK_REPAIR_ROUNDS)) $(FLOW_BACKEND_ENV))

check-trunk-repair: $(FLOW_RULES)
	@test -f $(TRUNK_FAULT_BASE) || { echo "check-trunk-repair: no routed database $(TRUNK_FAULT_BASE)"; exit 1; }
	@mkdir -p $(TRUNK_FAULT_DIR)/reports
	$(call layout_run,tests/faults/trunk_repair.tcl,$(TRUNK_FAULT_DIR)/fault.log,STAGE_IN=$(TRUNK_FAULT_BASE) \
		FAULT_OUT=$(TRUNK_FAULT_DIR)/fault.odb $(FLOW_BACKEND_ENV))
	@grep "^fault:" $(TRUNK_FAULT_DIR)/fault.log
	@if $(MAKE) --no-print-directory trunk-repair-run TRUNK_RUN=stopped TRUNK_REPAIR_ROUNDS=0 > $(TRUNK_FAULT_DIR)/stopped.out 2>&1; then \
		echo "check-trunk-repair: the stage passed a trunk wire on M3"; exit 1; fi
	@grep -h "trunk repair: 1 of [0-9]* trunk nets still leave" $(TRUNK_FAULT_DIR)/stopped.log \
		|| { echo "check-trunk-repair: the stage stopped for another reason"; tail -5 $(TRUNK_FAULT_DIR)/stopped.log; exit 1; }
	@$(MAKE) --no-print-directory trunk-repair-run TRUNK_RUN=repaired
	@grep -h "^trunk repair:" $(TRUNK_FAULT_DIR)/repaired.log
	@$(MAKE) --no-print-directory check-manufacturing STAGE_DB=$(TRUNK_FAULT_DIR)/repaired.odb CHECK_REPORTS=$(TRUNK_FAULT_DIR)/reports

# share of the trunk wire on the trunk layers that keeps the trunk rule, by track position
.PHONY: trunk-rule
trunk-rule: $(FLOW_FINAL).def $(FLOW_RULES) flow/trunk_rule.py
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON_EXE) flow/trunk_rule.py $< $(FLOW_RULES) > $(FLOW_REPORTS)/trunk_rule.rpt
	@cat $(FLOW_REPORTS)/trunk_rule.rpt
