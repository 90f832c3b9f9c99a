GATE_SIM_DIR := $(BUILD)/sim$(GRADE_SUFFIX)
NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
PLACED_NETLIST := $(FLOW_DIR)/6_place/6_place.v
SCAN_CHAIN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt
GATE_SIM_RUN ?= $(GATE_SIM_DIR)/$(basename $(notdir $(NETLIST)))
PYTHON ?= python3

# the kit models its RVT cells only; LVT and SLVT cells have the same function, so their models
# are the RVT files with the cell names changed, written into the build folder
KIT_VERILOG_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_VERILOG_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
KIT_VERILOG := $(foreach group,$(KIT_VERILOG_GROUPS),$(KIT_VERILOG_DIR)/asap7sc7p5t_$(group).v) $(KIT_VERILOG_DIR)/empty.v
KIT_VERILOG_RENAMED := $(foreach vt,L SL,$(foreach group,$(KIT_VERILOG_GROUPS),$(GATE_SIM_DIR)/kit/asap7sc7p5t_$(group)_$(vt).v))
MACRO_MODELS := $(sort $(wildcard model/macros/*.sv))
GATE_MODELS := $(KIT_VERILOG) $(KIT_VERILOG_RENAMED) $(MACRO_MODELS)

# the chain that the scan fault breaks
FAULT_SCAN_CHAIN := 7

.PHONY: scan-sim reset-sim reset-sim-rtl scan-sim-fault reset-sim-fault

$(GATE_SIM_DIR)/kit/%_L.v: $(KIT_VERILOG_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATE_SIM_DIR)/kit/%_SL.v: $(KIT_VERILOG_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# arguments: files, what to do when one is missing
define require_files
	@for file in $(1); do \
	  [ -f "$$file" ] || { echo "$$file is missing$(2)"; exit 1; }; \
	done
endef

define require_netlist
	$(call require_files,$(NETLIST),$(if $(filter command line,$(origin NETLIST)),,: the routing flow writes it, or give NETLIST=$(PLACED_NETLIST)))
endef

# every chain shifted in shift mode; the expected length and polarity come from the chain report
# and the netlist, and the run fails when the netlist's chains differ from the report
scan-sim: $(KIT_VERILOG_RENAMED)
	$(require_netlist)
	$(call require_files,$(SCAN_CHAIN_REPORT) $(GATE_MODELS) tb/netlist/scan_shift_tb.sv)
	@mkdir -p $(GATE_SIM_RUN)
	@rm -f $(GATE_SIM_RUN)/scan_chains.sv
	@start=$$(date +%s); \
	$(PYTHON) tb/netlist/scan_chains.py $(SCAN_CHAIN_REPORT) $(NETLIST) $(GATE_SIM_RUN)/scan_chains.sv; \
	traced=$$?; \
	[ -f $(GATE_SIM_RUN)/scan_chains.sv ] || exit 1; \
	printf '%s\n' $(GATE_MODELS) $(GATE_SIM_RUN)/scan_chains.sv tb/netlist/scan_shift_tb.sv $(NETLIST) > $(GATE_SIM_RUN)/scan_files.f; \
	$(SIM_GATE) scan_shift_tb -f $(GATE_SIM_RUN)/scan_files.f > $(GATE_SIM_RUN)/scan_sim.log 2>&1; \
	simulated=$$?; \
	sed -n '/^chain .*result$$/,/^SCAN /p' $(GATE_SIM_RUN)/scan_sim.log; \
	echo "scan-sim: $(NETLIST), $$(( $$(date +%s) - start )) s, log $(GATE_SIM_RUN)/scan_sim.log"; \
	[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN PASS' $(GATE_SIM_RUN)/scan_sim.log

# both resets from X in functional mode, then each alone; control outputs checked at every edge
reset-sim: $(KIT_VERILOG_RENAMED)
	$(require_netlist)
	$(call require_files,$(GATE_MODELS) tb/netlist/reset_tb.sv)
	@mkdir -p $(GATE_SIM_RUN)
	@printf '%s\n' $(GATE_MODELS) tb/netlist/reset_tb.sv $(NETLIST) > $(GATE_SIM_RUN)/reset_files.f
	@start=$$(date +%s); \
	$(SIM_GATE) reset_tb -f $(GATE_SIM_RUN)/reset_files.f > $(GATE_SIM_RUN)/reset_sim.log 2>&1; \
	simulated=$$?; \
	grep -E '^ *[0-9.]+ ns  MISS|^both|^mc_|^data|^  [a-z]|^edges|^RESET' $(GATE_SIM_RUN)/reset_sim.log; \
	echo "reset-sim: $(NETLIST), $$(( $$(date +%s) - start )) s, log $(GATE_SIM_RUN)/reset_sim.log"; \
	[ $$simulated -eq 0 ] && grep -q '^RESET PASS' $(GATE_SIM_RUN)/reset_sim.log

RESET_RTL_FILES = $(sort $(wildcard rtl/*.sv)) $(wildcard model/cells/*.sv) $(MACRO_MODELS) tb/netlist/reset_tb.sv

reset-sim-rtl:
	$(call require_files,$(RESET_RTL_FILES))
	@mkdir -p $(GATE_SIM_DIR)/rtl
	@printf '%s\n' $(RESET_RTL_FILES) > $(GATE_SIM_DIR)/rtl/reset_files.f
	@$(SIM_RTL) reset_tb -f $(GATE_SIM_DIR)/rtl/reset_files.f > $(GATE_SIM_DIR)/rtl/reset_sim.log 2>&1; \
	simulated=$$?; \
	grep -E '^ *[0-9.]+ ns  MISS|^both|^mc_|^data|^  [a-z]|^edges|^RESET' $(GATE_SIM_DIR)/rtl/reset_sim.log; \
	[ $$simulated -eq 0 ] && grep -q '^RESET PASS' $(GATE_SIM_DIR)/rtl/reset_sim.log

# each fault target passes when the run fails on its copy of the netlist, and only where the
# fault is
scan-sim-fault:
	$(require_netlist)
	@mkdir -p $(GATE_SIM_DIR)/fault-scan
	$(PYTHON) tests/faults/break_scan_link.py $(SCAN_CHAIN_REPORT) $(NETLIST) $(FAULT_SCAN_CHAIN) \
		$(GATE_SIM_DIR)/fault-scan/$(TOP).v
	@! $(MAKE) --no-print-directory scan-sim NETLIST=$(GATE_SIM_DIR)/fault-scan/$(TOP).v \
		GATE_SIM_RUN=$(GATE_SIM_DIR)/fault-scan || { echo "scan-sim-fault: the broken chain was not found"; exit 1; }
	@log=$(GATE_SIM_DIR)/fault-scan/scan_sim.log; \
	[ "$$(grep -c -E '^ +[0-9]+ .* FAIL$$' $$log)" = 1 ] && grep -q -E '^ +$(FAULT_SCAN_CHAIN) .* FAIL$$' $$log \
		|| { echo "scan-sim-fault: chain $(FAULT_SCAN_CHAIN) should fail alone"; exit 1; }
	@echo "scan-sim-fault: chain $(FAULT_SCAN_CHAIN) fails alone, as it should"

reset-sim-fault:
	$(require_netlist)
	@mkdir -p $(GATE_SIM_DIR)/fault-reset
	$(PYTHON) tests/faults/unreset_output_flop.py $(NETLIST) throttle0 $(GATE_SIM_DIR)/fault-reset/$(TOP).v
	@! $(MAKE) --no-print-directory reset-sim NETLIST=$(GATE_SIM_DIR)/fault-reset/$(TOP).v \
		GATE_SIM_RUN=$(GATE_SIM_DIR)/fault-reset || { echo "reset-sim-fault: the unknown output was not found"; exit 1; }
	@grep -q -E 'MISS  throttles 1x in reset' $(GATE_SIM_DIR)/fault-reset/reset_sim.log \
		|| { echo "reset-sim-fault: throttle0 should be reported unknown in reset"; exit 1; }
	@echo "reset-sim-fault: throttle0 is reported unknown, as it should"
