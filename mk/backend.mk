# layout after global placement: both corners, and the layout constraints with the test controls free
FLOW_FAST_CELL_LIBS := $(subst _SS_,_FF_,$(FLOW_CELL_LIBS))
FLOW_FAST_LIB_FILES := $(FLOW_FAST_CELL_LIBS) $(FLOW_MACRO_LIBS)
FLOW_LAYOUT_SDC := constraints/layout$(GRADE_SUFFIX).sdc
FLOW_BACKEND_INPUTS := mk/backend.mk $(FLOW_FAST_CELL_LIBS) $(FLOW_LAYOUT_SDC) flow/report.tcl flow/clock_nets.tcl
FLOW_BACKEND_ENV := FLOW_FAST_LIB_FILES="$(FLOW_FAST_LIB_FILES)" FLOW_SDC=$(FLOW_LAYOUT_SDC)

$(eval $(call layout_stage,7_detail_place,flow/detail_place.tcl,$(FLOW_BACKEND_INPUTS),$(FLOW_PLACED).odb,$(FLOW_BACKEND_ENV)))
$(eval $(call layout_stage,8_cts,flow/cts.tcl,$(FLOW_BACKEND_INPUTS),$(FLOW_DIR)/7_detail_place/7_detail_place.odb,$(FLOW_BACKEND_ENV)))
$(eval $(call layout_stage,9_global_route,flow/global_route.tcl,$(FLOW_BACKEND_INPUTS),$(FLOW_DIR)/8_cts/8_cts.odb,$(FLOW_BACKEND_ENV)))

.PHONY: detail-place cts global-route
detail-place: $(FLOW_DIR)/7_detail_place/7_detail_place.odb
	@cat $(FLOW_REPORTS)/detail_place_timing.rpt
cts: $(FLOW_DIR)/8_cts/8_cts.odb
	@cat $(FLOW_REPORTS)/cts_timing.rpt
global-route: $(FLOW_DIR)/9_global_route/9_global_route.odb
	@cat $(FLOW_REPORTS)/global_route_timing.rpt

$(eval $(call layout_stage,10_detail_route,flow/detail_route.tcl,$(FLOW_BACKEND_INPUTS) flow/route_report.tcl,$(FLOW_DIR)/9_global_route/9_global_route.odb,$(FLOW_BACKEND_ENV)))

.PHONY: route
route: $(FLOW_DIR)/10_detail_route/10_detail_route.odb
	@cat $(FLOW_REPORTS)/detail_route_timing.rpt
FLOW_TRUNK_REPAIR := flow/trunk_repair.tcl flow/trunk_wires.tcl flow/clock_tree.tcl
$(eval $(call layout_stage,11_eco,flow/eco.tcl,$(FLOW_BACKEND_INPUTS) flow/route_report.tcl flow/routed_timing.tcl $(FLOW_TRUNK_REPAIR),$(FLOW_DIR)/10_detail_route/10_detail_route.odb,$(FLOW_BACKEND_ENV)))

# the final database, with filler cells: DEF, GDS and the netlist without taps and fillers
FLOW_FINAL := $(FLOW_DIR)/final/$(TOP)
FLOW_GDS_FILES := $(foreach t,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

$(FLOW_DIR)/final/inputs.sum: FORCE $(FLOW_RULES) $(FLOW_DIR)/11_eco/11_eco.odb
	$(call input_sums,flow/final.tcl flow/route_report.tcl flow/routed_timing.tcl $(FLOW_BACKEND_INPUTS) $(FLOW_DIR)/11_eco/11_eco.odb $(FLOW_LAYOUT_COMMON),$(TOOL_VERSIONS))

$(FLOW_FINAL).odb: $(FLOW_DIR)/final/inputs.sum $(FLOW_DIR)/11_eco/11_eco.odb
	@rm -f $@
	$(call layout_run,flow/final.tcl,$(FLOW_DIR)/final/final.log,STAGE_OUT=$(FLOW_FINAL) STAGE_IN=$(FLOW_DIR)/11_eco/11_eco.odb $(FLOW_BACKEND_ENV))

$(FLOW_FINAL).def $(FLOW_FINAL).v: $(FLOW_FINAL).odb ;

# GDS: the DEF merged with the kit's cell layouts in KLayout; the SRAM views have no layout
$(FLOW_FINAL).gds: $(FLOW_FINAL).def flow/gds.py $(FLOW_GDS_FILES)
	$(PYTHON_EXE) flow/gds.py $(TOP) $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@.new --lef $(FLOW_LEF_FILES) \
		--gds $(FLOW_GDS_FILES) --empty 'fakeram.*' > $(FLOW_DIR)/final/gds.log 2>&1 || { tail $(FLOW_DIR)/final/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(FLOW_DIR)/final/gds.log

.PHONY: eco final
eco: $(FLOW_DIR)/11_eco/11_eco.odb
	@cat $(FLOW_REPORTS)/eco_timing.rpt
final: $(FLOW_FINAL).gds $(FLOW_FINAL).v
	@cat $(FLOW_REPORTS)/final_timing.rpt

# hand-off views of the final database: each corner's timing model and SPEF in a session of its
# own, read against the functional constraints less their driving cells
VIEW_DIR := $(FLOW_DIR)/views
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),$(VIEW_MODES:%=_%.sdc) _model.sdc .lef .v _slow.lib _fast.lib _slow.spef _fast.spef .gds)

# the GDS of the final database, beside the other views
$(VIEW_DIR)/$(TOP).gds: $(FLOW_FINAL).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP)_%.sdc: $(FLOW_FINAL).odb flow/views_sdc.tcl constraints/%$(GRADE_SUFFIX).sdc constraints/act_tracker.sdc
	@mkdir -p $(VIEW_DIR)
	$(call layout_run,flow/views_sdc.tcl,$(VIEW_DIR)/sdc_$*.log,STAGE_IN=$(FLOW_FINAL).odb VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$* FLOW_SDC=constraints/$*$(GRADE_SUFFIX).sdc)

$(VIEW_DIR)/$(TOP)_model.sdc: $(VIEW_DIR)/$(TOP)_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(VIEW_DIR)/$(TOP)_slow.lib: $(VIEW_DIR)/$(TOP)_model.sdc $(FLOW_FINAL).odb flow/views.tcl
	$(call layout_run,flow/views.tcl,$(VIEW_DIR)/slow.log,STAGE_IN=$(FLOW_FINAL).odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=slow FLOW_SDC=$<)

$(VIEW_DIR)/$(TOP)_fast.lib: $(VIEW_DIR)/$(TOP)_model.sdc $(FLOW_FINAL).odb flow/views.tcl
	$(call layout_run,flow/views.tcl,$(VIEW_DIR)/fast.log,STAGE_IN=$(FLOW_FINAL).odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=fast FLOW_SDC=$< FLOW_LIB_FILES="$(FLOW_FAST_LIB_FILES)")

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_slow.spef: $(VIEW_DIR)/$(TOP)_slow.lib ;
$(VIEW_DIR)/$(TOP)_fast.spef: $(VIEW_DIR)/$(TOP)_fast.lib ;

.PHONY: views views-commit check-abstract check-abstract-fault
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# the small views are committed in views/, each grade's under its own name (act_tracker for
# DDR5-6400, act_tracker_7200 for DDR5-7200), and the sign-off holds them equal to the rebuilt ones
COMMITTED_VIEWS := .lef _slow.lib _fast.lib

views-commit: $(addprefix $(VIEW_DIR)/$(TOP),$(COMMITTED_VIEWS))
	@mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(VIEW_DIR)/$(TOP)$$view views/$(TOP)$(GRADE_SUFFIX)$$view; done

# pins by edge, keep-out and reserved-track openings and supply pins of the abstract
check-abstract: $(VIEW_DIR)/$(TOP).lef $(FLOW_RULES)
	@mkdir -p $(FLOW_REPORTS)
	tclsh flow/check_abstract.tcl $< $(FLOW_RULES) > $(FLOW_REPORTS)/abstract.rpt || { cat $(FLOW_REPORTS)/abstract.rpt; exit 1; }
	@cat $(FLOW_REPORTS)/abstract.rpt

# the same check on a copy with the keep-out closed on M3, a reserved M6 track covered and VDD on M8
check-abstract-fault: $(VIEW_DIR)/$(TOP).lef $(FLOW_RULES)
	@mkdir -p $(FAULT_DIR)/reports
	$(PYTHON_EXE) tests/faults/abstract.py $< $(FAULT_DIR)/abstract.lef
	@if tclsh flow/check_abstract.tcl $(FAULT_DIR)/abstract.lef $(FLOW_RULES) > $(FAULT_DIR)/reports/abstract.rpt; then \
		echo "fault abstract: the check passed"; exit 1; fi
	@tests/faults/expect.sh abstract $(FAULT_DIR)/reports/abstract.rpt

# manufacturability report of the final database beside the views, quoted with the sign-off's DRC and LVS
.PHONY: views-rules
views-rules: $(FLOW_FINAL).def
	$(MAKE) --no-print-directory check-manufacturing STAGE_DB=$(FLOW_FINAL).def CHECK_REPORTS=$(VIEW_DIR)

# the timing model at the slow corner against the flat block's port timing under the model's own
# constraints, and what each timing exception covers in each mode, both in OpenSTA on the routed
# netlist with the slow SPEF
VIEW_STA := sta -no_splash -exit
VIEW_STA_ENV := NETLIST=$(VIEW_DIR)/$(TOP).v SPEF=$(VIEW_DIR)/$(TOP)_slow.spef

.PHONY: model-compare model-compare-fault exceptions
model-compare: $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_DIR)/$(TOP)_model.sdc flow/port_timing.tcl flow/model_compare.py
	$(VIEW_STA_ENV) PORT_LIBS="$(FLOW_LIB_FILES)" PORT_SDC=$(VIEW_DIR)/$(TOP)_model.sdc PORT_REPORT=$(VIEW_DIR)/ports.tsv \
		$(VIEW_STA) flow/port_timing.tcl > $(VIEW_DIR)/ports.log 2>&1 || { tail $(VIEW_DIR)/ports.log; exit 1; }
	$(PYTHON_EXE) flow/model_compare.py $< signoff/$(SIGNOFF_NAME).limits.toml $(VIEW_DIR)/ports.tsv $(VIEW_DIR)/$(TOP)_model.sdc \
		> $(VIEW_DIR)/model_compare.rpt || { cat $(VIEW_DIR)/model_compare.rpt; exit 1; }
	@cat $(VIEW_DIR)/model_compare.rpt

# the same comparison against the flat block with a BUFx4 on every input, the clocks too, which the
# model leaves to the chip: the model must then read too optimistic
model-compare-fault: $(VIEW_DIR)/$(TOP)_slow.lib flow/port_timing.tcl flow/model_compare.py
	@mkdir -p $(FAULT_DIR)/reports
	$(VIEW_STA_ENV) PORT_LIBS="$(FLOW_LIB_FILES)" PORT_SDC=$(FLOW_FUNC_SDC) PORT_REPORT=$(FAULT_DIR)/ports.tsv \
		$(VIEW_STA) flow/port_timing.tcl > $(FAULT_DIR)/ports.log 2>&1 || { tail $(FAULT_DIR)/ports.log; exit 1; }
	@if $(PYTHON_EXE) flow/model_compare.py $< signoff/$(SIGNOFF_NAME).limits.toml $(FAULT_DIR)/ports.tsv $(FLOW_FUNC_SDC) \
		> $(FAULT_DIR)/reports/model_compare.rpt; then echo "fault model-compare: the check passed"; exit 1; fi
	@tail -1 $(FAULT_DIR)/reports/model_compare.rpt

exceptions: $(VIEW_DIR)/$(TOP)_slow.lib flow/exceptions.tcl
	@for mode in $(VIEW_MODES); do \
		$(VIEW_STA_ENV) EXCEPTION_LIBS="$(FLOW_LIB_FILES)" EXCEPTION_MODE=$$mode EXCEPTION_REPORT=$(VIEW_DIR)/exceptions_$$mode.rpt \
			$(VIEW_STA) flow/exceptions.tcl > $(VIEW_DIR)/exceptions_$$mode.log 2>&1; \
		grep -q "^mode $$mode: .* under" $(VIEW_DIR)/exceptions_$$mode.rpt || { tail $(VIEW_DIR)/exceptions_$$mode.log; exit 1; }; \
	done
	@grep -h "endpoints" $(VIEW_DIR)/exceptions_*.rpt

# picture of the routed layout, drawn by OpenROAD from the final DEF
.PHONY: route-picture
route-picture: $(FLOW_DIR)/act_tracker_routed.png

$(FLOW_DIR)/act_tracker_routed.png: $(FLOW_FINAL).def flow/picture_routed.tcl
	DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_routed.tcl \
		> $(FLOW_DIR)/picture_routed.log 2>&1 || { tail $(FLOW_DIR)/picture_routed.log; exit 1; }
