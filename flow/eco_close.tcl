source flow/load.tcl
source flow/clock_nets.tcl
source flow/routed_timing.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set eco_name $::env(ECO_NAME)
source flow/trunk_repair.tcl

routed_parasitics $::env(STAGE_OUT)_before.spef
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "$eco_name close: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# the last setup misses of a functional ECO: threshold swaps alone, on the footprint of the cell,
# so that no start cell moves; the start cells' dont_touch is lifted only for the swaps, which aim
# at a margin (ps) for sign-off's own extraction
set close_margin 15
set swapped {}
if {$setup_slack < $close_margin} {
    set masters {}
    set kept_dont_touch {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst isDoNotTouch]} {
            lappend kept_dont_touch $inst
            $inst setDoNotTouch 0
        }
    }
    repair_timing -setup -setup_margin $close_margin -sequence vt_swap -match_cell_footprint -skip_buffer_removal
    foreach inst $kept_dont_touch {
        $inst setDoNotTouch 1
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend swapped $inst
            puts "$eco_name close: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
        }
        if {![dict exists $masters $name]} { error "$eco_name close: new cell $name" }
    }

    # the swapped cells' nets are routed again, since the threshold flavours' pins may differ
    set touched {}
    foreach inst $swapped {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    global_route -start_incremental
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    clock_trunk_rules
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/${eco_name}_close_drc.rpt -verbose 1
    repair_trunk_wires $trunk_repair_rounds $reports/${eco_name}_close_drc.rpt
    puts "$eco_name close: [llength $swapped] cells swapped, [dict size $touched] nets rerouted"
}
set figures [open $reports/${eco_name}_close_figures.txt w]
puts $figures [format "routed_setup_slack_ps %.1f" $setup_slack]
puts $figures [format "routed_hold_slack_ps %.1f" $hold_slack]
puts $figures "cells_swapped [llength $swapped] [lmap inst $swapped { $inst getName }]"
close $figures

source flow/save.tcl
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(STAGE_OUT).v
set report_name ${eco_name}_close
source flow/route_report.tcl
