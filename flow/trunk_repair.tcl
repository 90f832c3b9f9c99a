source flow/clock_tree.tcl
source flow/trunk_wires.tcl

# trunk nets of every clock of the constraints, found as the manufacturability check finds them
proc clock_trunks {} {
    set block [ord::get_db_block]
    set trunks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "trunk repair: clock [get_name $clock] has no connected source port"
            }
            set trunks [dict merge $trunks [dict get [clock_network [$port getNet]] trunks]]
        }
    }
    return $trunks
}

proc trunk_stray_nets {trunks} {
    global trunk_layers
    set strays {}
    dict for {name net} $trunks {
        set shapes [trunk_strays $net $trunk_layers]
        if {[llength $shapes]} { dict set strays $name $shapes }
    }
    return $strays
}

# trunk nets that leave the trunk layers outside pin access lose their wires and are routed again;
# from the second round the router's lowest layer is the lowest trunk layer, which leaves it only
# the ways into pins below, and a last call puts the signal layers back
proc repair_trunk_wires {rounds drc_report} {
    global signal_layers trunk_layers
    set trunks [clock_trunks]
    set strays [trunk_stray_nets $trunks]
    set bottom [lindex $signal_layers 0]
    for {set round 1} {$round <= $rounds && [dict size $strays]} {incr round} {
        dict for {name shapes} $strays {
            puts "trunk repair: round $round, $name has [llength $shapes] shapes off [join $trunk_layers /]: [lrange $shapes 0 2]"
            odb::dbWire_destroy [[dict get $trunks $name] getWire]
        }
        if {$round > 1} { set bottom [lindex $trunk_layers 0] }
        detailed_route -bottom_routing_layer $bottom -top_routing_layer [lindex $signal_layers 1] \
            -output_drc $drc_report -verbose 0
        set strays [trunk_stray_nets $trunks]
    }
    if {$bottom ne [lindex $signal_layers 0]} {
        detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
            -output_drc $drc_report -verbose 0
    }
    if {[dict size $strays]} {
        set first [lindex [dict keys $strays] 0]
        error "trunk repair: [dict size $strays] of [dict size $trunks] trunk nets still leave [join $trunk_layers /] outside pin access after $rounds rounds, first $first: [lrange [dict get $strays $first] 0 2]"
    }
    puts "trunk repair: all [dict size $trunks] trunk nets keep to [join $trunk_layers /] outside pin access"
}
