# read after the flow, whose build folder depends on the grade
# equivalence of the placed, scan-stitched netlist with the RTL
.PHONY: equivalence
equivalence: $(FLOW_DIR)/6_place/6_place.odb
	tools/eqcheck.sh $(FLOW_DIR)/eqcheck $(FLOW_DIR)/6_place/6_place.v $(FLOW_DIR)/synth/stages

# equivalence of the routed netlist, without taps and fillers, with the RTL
.PHONY: equivalence-final
equivalence-final: $(FLOW_DIR)/final/$(TOP).odb
	tools/eqcheck.sh $(FLOW_DIR)/eqcheck_final $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/synth/stages
