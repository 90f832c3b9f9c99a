source flow/load.tcl
source flow/clock_nets.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# filler cells only: the decap cells carry M1 shapes that routed pin access can run into
filler_placement $fill_masters
global_connect
check_placement -verbose

source flow/save.tcl
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(STAGE_OUT).v
set report_name final
source flow/route_report.tcl
