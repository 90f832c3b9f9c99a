source flow/load.tcl
source flow/clock_nets.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# trunk nets route on the trunk layers and are estimated there; leaves on the layers they will use
set_routing_layers -clock [join $trunk_layers -]
set_wire_rc -clock -layers $clock_leaf_layers

# the SRAM clock pins stay off the tree while it is built, so that no separate macro tree forms
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# the builder's own limits on skew and slew, where it takes them, come from the tool's hook
set clock_tree_limits {}
flow_hook clock_tree_limits
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$clock_tree_limits
report_cts -out_file $::env(FLOW_REPORTS)/cts_tree.rpt

# each SRAM clock pin gets a buffer of its own beside it, at the level of the leaf buffers: its input
# joins the net above the nearest leaf buffer that no clock gate drives
proc gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set iterm } else continue }] 0] getNet]
    }
    return 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
lassign [clock_tree_nets mc_clk] trunk leaves
foreach {iterm root} $macro_clocks {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [gated $net]} continue
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer for [$macro getName]"
    }
    set leaf [[lindex $best 1] getInst]
    set above [[$leaf findITerm A] getNet]

    # the pins face the channel, so the buffer stands past the halo on that side
    set box [$macro getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {$x + $side * round(($macro_halo + 0.5) * $dbu) - ($side < 0 ? [$macro_buffer getWidth] : 0)}]
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[string map {. _} [$macro getName]]"]
    $buffer setLocation $buffer_x [expr {$y - [$macro_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_[string map {. _} [$macro getName]]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s clock buffered beside its pin from %s, %.1f um from the leaf buffer %s" \
        [$macro getName] [$above getName] [expr {[lindex $best 0] / double($dbu)}] [$leaf getName]]
}
global_connect
detailed_placement

clock_trunk_rules

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_name cts_built
source flow/report.tcl

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
clock_trunk_rules

estimate_parasitics -placement
set report_name cts
source flow/report.tcl
source flow/save.tcl
