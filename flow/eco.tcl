source flow/load.tcl
source flow/clock_nets.tcl
source flow/routed_timing.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# trunk nets that the router led off the trunk layers are routed again first, also before the
# extraction, which takes no stray or shorted metal
source flow/trunk_repair.tcl
set rounds [expr {[info exists ::env(TRUNK_REPAIR_ROUNDS)] ? $::env(TRUNK_REPAIR_ROUNDS) : $trunk_repair_rounds}]
clock_trunk_rules
repair_trunk_wires $rounds $reports/eco_drc.rpt

routed_parasitics $::env(STAGE_OUT)_before.spef
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps, %d limit violations" $setup_slack $hold_slack $limits]

if {$setup_slack < 0 || $hold_slack < 0 || $limits} {
    # cells and pins before the repair, to find the nets it touches
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }

    global_route -start_incremental
    if {$limits} { repair_design }
    if {$setup_slack < 0} { repair_timing -setup -skip_buffer_removal }
    if {$hold_slack < 0} { repair_timing -hold -hold_margin 0 }
    detailed_placement
    check_placement -verbose

    # every net on a new, resized or moved cell, and every net whose pins changed, loses its wires
    set touched {}
    foreach inst [$block getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets rerouted"
    clock_trunk_rules
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/eco_drc.rpt -verbose 1
    repair_trunk_wires $rounds $reports/eco_drc.rpt
} else {
    puts "eco: nothing to repair"
}

source flow/save.tcl
set report_name eco
source flow/route_report.tcl
