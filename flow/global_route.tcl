source flow/load.tcl
source flow/clock_nets.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# signals on M2 to M7, trunk nets on the trunk layers; the reserved M6 and M7 tracks are obstructions
# and no tracks, so the router sees no capacity there
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_wire_rc -clock -layers $clock_leaf_layers

clock_trunk_rules

set reports $::env(FLOW_REPORTS)
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report_name global_route_built
source flow/report.tcl

# repair on the global routes, rerouting what it changes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
clock_trunk_rules
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt

# ASAP7's LEF has no antenna rules and the kit no diode cell, so any violation stops the stage
set antennas [check_antennas -report_file $reports/global_route_antenna.rpt]
if {$antennas} {
    error "global route: $antennas antenna violations, see $reports/global_route_antenna.rpt"
}

estimate_parasitics -global_routing
report_wire_length -summary -global_route
set report_name global_route
source flow/report.tcl
source flow/save.tcl
