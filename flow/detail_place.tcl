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

# later repair may take a port's only buffer out again and leave the port on logic: keep the buffer
# that each data port now drives or is driven by
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {mc_clk hclk} || [$bterm getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_name detail_place
source flow/report.tcl
source flow/save.tcl
