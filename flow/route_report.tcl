set reports $::env(FLOW_REPORTS)

# router markers, from its own report
set markers 0
if {[file exists $reports/${report_name}_drc.rpt]} {
    set file [open $reports/${report_name}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

# trunk wire by layer
set trunk_names {}
foreach port {mc_clk hclk} {
    lassign [clock_tree_nets $port] trunk leaves
    lappend trunk_names {*}[lmap net $trunk { $net getName }]
}
report_wire_length -net $trunk_names -detailed_route -verbose -file $reports/${report_name}_trunk_wires.rpt
report_wire_length -summary -detailed_route

source flow/routed_timing.tcl
routed_parasitics $::env(STAGE_OUT).spef
source flow/report.tcl

set file [open $reports/${report_name}_timing.rpt a]
puts $file "router markers: $markers"
close $file
puts "router markers: $markers"
