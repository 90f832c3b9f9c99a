source flow/load.tcl
source flow/clock_nets.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

set reports $::env(FLOW_REPORTS)
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/detail_route_drc.rpt -verbose 1

# the database is written before extraction, which drops the router's patches
source flow/save.tcl
set report_name detail_route
source flow/route_report.tcl
