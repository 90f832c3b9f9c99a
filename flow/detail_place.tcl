source flow/load.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# a buffer at every data port, so that no port meets logic directly; the clock ports get the roots
# of their trees
buffer_ports -inputs -outputs

# slew, load and fanout limits before the cells are legalised
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_name detail_place
source flow/report.tcl
source flow/save.tcl
