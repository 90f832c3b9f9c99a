# synthesis, layout and equivalence tools, with their options
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SYNTH_TOOL_FILES := tools/flow.mk tools/synth.tcl
LAYOUT_TOOL_FILES := tools/flow.mk tools/log_check.sh $(wildcard tools/hooks/*.tcl)
# steps in the layout tool's own commands
export FLOW_HOOKS := tools/hooks
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

# synthesis: tools/synth.tcl takes its inputs from the environment; a constraint that it
# cannot apply (SDC-002) stops the run
define synth_run
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(1)/synth.log || true
	@! grep -E "SDC-002" $(1)/synth.log || { echo "synthesis: a constraint matched nothing or failed"; exit 1; }
endef

# layout: one script a stage, in OpenROAD's commands, with a fixed thread count;
# arguments: script, log, environment settings
define layout_run
	$(3) $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
		|| { tail -30 $(2); exit 1; }
	@tools/log_check.sh $(2)
endef

# the ECO's new logic, one module a run; arguments: folder, module, the logic's source (ECO 1's
# when left out) and the synthesis goal (the tool's default when left out)
define eco_logic_run
	ECO_LOGIC_DIR=$(1) ECO_LOGIC_RTL=$(or $(3),eco/eco1_logic.sv) ECO_LOGIC_GOAL=$(4) $(SYNTH_TOOL) tools/eco_logic.tcl $(2) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }
endef
