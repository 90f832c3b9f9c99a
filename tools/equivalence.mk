# read after the flow, whose build folder depends on the grade
# equivalence of the placed, scan-stitched netlist with the RTL
.PHONY: equivalence
equivalence: $(FLOW_DIR)/6_place/6_place.odb
	tools/eqcheck.sh $(FLOW_DIR)/eqcheck $(FLOW_DIR)/6_place/6_place.v $(FLOW_DIR)/synth/stages

# equivalence of the routed netlist, without taps and fillers, with the RTL
.PHONY: equivalence-final
equivalence-final: $(FLOW_DIR)/final/$(TOP).odb
	tools/eqcheck.sh $(FLOW_DIR)/eqcheck_final $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/synth/stages

# equivalence of the ECO'd routed netlist with the patched RTL, with the patched synthesis's stages
# as hints
.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_SRC)/.applied
	@test -f $(ECO1_FINAL).v || { echo "eco1-equivalence: no ECO netlist $(ECO1_FINAL).v"; exit 1; }
	SYNTH_RTL="$(ECO1_RTL)" tools/eqcheck.sh $(ECO1_FLOW_DIR)/eqcheck_final $(ECO1_FINAL).v $(ECO1_FLOW_DIR)/synth/stages

# equivalence of the trial's netlist (the patch on the placed database) with the patched RTL
.PHONY: eco1-trial-equivalence
eco1-trial-equivalence: $(ECO1_SRC)/.applied
	@test -f $(ECO1_TRIAL_DIR)/trial.v || { echo "eco1-trial-equivalence: no trial netlist $(ECO1_TRIAL_DIR)/trial.v"; exit 1; }
	SYNTH_RTL="$(ECO1_RTL)" tools/eqcheck.sh $(ECO1_TRIAL_DIR)/eqcheck $(ECO1_TRIAL_DIR)/trial.v $(ECO1_FLOW_DIR)/synth/stages

# equivalence of ECO 2's routed netlist with the RTL patched by ECO 1 and ECO 2, with that RTL's
# synthesis stages as hints
.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_SRC)/.applied
	@test -f $(ECO2_FINAL).v || { echo "eco2-equivalence: no ECO netlist $(ECO2_FINAL).v"; exit 1; }
	SYNTH_RTL="$(ECO2_RTL)" tools/eqcheck.sh $(ECO2_FLOW_DIR)/eqcheck_final $(ECO2_FINAL).v $(ECO2_FLOW_DIR)/synth/stages
