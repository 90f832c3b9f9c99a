FLOW_THREADS := 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# speed grade: 6400 (DDR5-6400, mc_clk at 800 MHz, release 1.0's layout) or 7200 (DDR5-7200, 900 MHz);
# each grade has its own constraints, build folder and sign-off configuration
GRADE ?= 6400
ifeq ($(GRADE),6400)
GRADE_SUFFIX :=
else ifeq ($(GRADE),7200)
GRADE_SUFFIX := _7200
else
$(error GRADE is 6400 or 7200, not $(GRADE))
endif
FLOW_DIR := $(BUILD)/flow$(GRADE_SUFFIX)

# kit views: standard cells at the slow corner, LVT first, then the macros
FLOW_VTS := LVT RVT SLVT
FLOW_VT_TAGS := L R SL
FLOW_MACROS := fakeram_256x128 fakeram7_64x256
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_CELL_LIBS := $(foreach vt,$(FLOW_VTS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
FLOW_MACRO_LIBS := $(foreach m,$(FLOW_MACROS),$(KIT_LIB_DIR)/$(m).lib)
FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(foreach t,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
FLOW_MACRO_LEFS := $(foreach m,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
FLOW_TOP_SIGNAL_LAYER := M7

# flops map to DFFHQN only, whose scan twin is SDFH; the kit's weakest cells stay out
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*
# DDR5-7200: no full adders, because the timing model drops their arc from CON to SN, which the
# grade's carry paths from the ports use; with them its model read 13 ps optimistic at trr0_ready
ifeq ($(GRADE),7200)
FLOW_DONT_USE += FAx1_ASAP7*
endif

SYNTH_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc
FLOW_SDC_FILES := constraints/act_tracker.sdc $(addprefix constraints/,$(addsuffix $(GRADE_SUFFIX).sdc,func shift layout))

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_RULES := $(FLOW_DIR)/rules/rules.tcl
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_PLACED := $(FLOW_DIR)/6_place/6_place

export GRADE TOP MISS_ENTRIES FLOW_THREADS SYNTH_DIR PLATFORM_DIR FLOW_RULES SYNTH_NETLIST FLOW_REPORTS FLOW_DONT_USE SYNTH_RTL FLOW_FUNC_SDC FLOW_CELL_LIBS FLOW_MACRO_LIBS
export FLOW_LEF_FILES := $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)
export FLOW_LIB_FILES := $(FLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
export FLOW_SDC := $(FLOW_FUNC_SDC)

# A step runs again when the content of its inputs changes, not their dates: each keeps a sum
# file that is rewritten only when the sums differ, and the step's output depends on it.
define input_sums
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth rules floorplan place check-floorplan flow-picture FORCE

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call input_sums,$(SYNTH_RTL) $(FLOW_SDC_FILES) $(FLOW_LIB_FILES) mk/flow.mk $(SYNTH_TOOL_FILES),$(MISS_ENTRIES) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@test -n "$(SYNTH_RTL)" || { echo "synthesis: no RTL in rtl/"; exit 1; }
	@rm -rf $@ $(SYNTH_DIR)/stages
	$(call synth_run,$(SYNTH_DIR))

rules: $(FLOW_RULES)

$(FLOW_DIR)/rules/inputs.sum: FORCE
	$(call input_sums,flow/rules.tcl $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS),$(FLOW_TOP_SIGNAL_LAYER))

$(FLOW_RULES): $(FLOW_DIR)/rules/inputs.sum
	tclsh flow/rules.tcl $@ $(FLOW_TOP_SIGNAL_LAYER) $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS)

# layout stages in order, each from the database of the one before; each writes .odb and .def
FLOW_LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/save.tcl $(FLOW_RULES) $(FLOW_SDC_FILES) $(FLOW_LEF_FILES) $(FLOW_LIB_FILES) \
	mk/flow.mk $(LAYOUT_TOOL_FILES)

# stage, script, extra inputs, database read, environment
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sum: FORCE $(FLOW_RULES) $(3) $(4)
	$$(call input_sums,$(2) $(3) $(4) $(FLOW_LAYOUT_COMMON),$$(TOOL_VERSIONS))

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1)/inputs.sum $(FLOW_RULES) $(3) $(4)
	@rm -f $$@
	$$(call layout_run,$(2),$(FLOW_DIR)/$(1)/$(1).log,STAGE_OUT=$(FLOW_DIR)/$(1)/$(1) $(if $(4),STAGE_IN=$(4)) $(5))
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),))
$(eval $(call layout_stage,2_scan_swap,flow/scan_swap.tcl,,$(FLOW_DIR)/1_floorplan/1_floorplan.odb))
$(eval $(call layout_stage,3_taps,flow/taps.tcl,,$(FLOW_DIR)/2_scan_swap/2_scan_swap.odb))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,,$(FLOW_DIR)/3_taps/3_taps.odb))
# the DDR5-7200 grade copies its pins from the DDR5-6400 pins stage
ifeq ($(GRADE),7200)
FLOW_PIN_SOURCE := $(BUILD)/flow/5_pins/5_pins.def
$(FLOW_PIN_SOURCE): FORCE
	$(MAKE) --no-print-directory floorplan GRADE=6400
endif
$(eval $(call layout_stage,5_pins,flow/pins.tcl,$(FLOW_PIN_SOURCE),$(FLOW_DIR)/4_pdn/4_pdn.odb,$(if $(FLOW_PIN_SOURCE),PIN_SOURCE=$(FLOW_PIN_SOURCE))))
$(eval $(call layout_stage,6_place,flow/place.tcl,flow/scan_stitch.tcl flow/report.tcl,$(FLOW_DIR)/5_pins/5_pins.odb))

# each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

floorplan: $(FLOW_DIR)/5_pins/5_pins.odb
place: $(FLOW_PLACED).odb
	@cat $(FLOW_REPORTS)/place_timing.rpt

check-floorplan: $(FLOW_PLACED).odb
	@mkdir -p $(FLOW_REPORTS)
	$(call layout_run,flow/check.tcl,$(FLOW_REPORTS)/check_floorplan.log,STAGE_IN=$(FLOW_PLACED).odb)
	@cat $(FLOW_REPORTS)/check_floorplan.rpt

# picture of the placed layout, drawn by OpenROAD from the DEF
flow-picture: $(FLOW_DIR)/act_tracker_placed.png

$(FLOW_DIR)/act_tracker_placed.png: $(FLOW_PLACED).odb flow/picture.tcl
	DEF_FILE=$(FLOW_PLACED).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }

