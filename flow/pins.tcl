source flow/load.tcl

# every port has an edge; a port left out or named twice stops the stage
set placed {}
foreach {edge stretch patterns} $pin_regions {
    set ports [get_ports $patterns]
    set names [lmap port $ports { get_name $port }]
    set twice [lmap name $names { if {$name in $placed} { set name } else continue }]
    if {[llength $twice]} {
        error "pins: on two edges: $twice"
    }
    lappend placed {*}$names
    set_io_pin_constraint -pin_names $ports -region $edge:[join $stretch -]
    lassign $stretch low high
    puts [format "pins: %s edge, %d pins over %.1f um, %.3f um a pin" $edge [llength $names] [expr {$high - $low}] \
        [expr {($high - $low) / double([llength $names])}]]
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
    lappend missing [$bterm getName]
}
if {[llength $missing]} {
    error "pins: no edge for $missing"
}

# each victim mark stands next to its subchannel's activate valid
foreach subchannel {0 1} {
    if {[llength [get_ports -quiet act${subchannel}_victim]]} {
        set_io_pin_constraint -group -order -pin_names [get_ports "act${subchannel}_valid act${subchannel}_victim"]
    }
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# the check: each victim mark within two slots of its activate valid
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}
foreach subchannel {0 1} {
    set victim [$block findBTerm act${subchannel}_victim]
    if {$victim eq "NULL"} continue
    set valid [pin_y [$block findBTerm act${subchannel}_valid]]
    set at [pin_y $victim]
    puts [format "pins: act%d_victim at %.3f um, act%d_valid at %.3f um" $subchannel $at $subchannel $valid]
    if {abs($at - $valid) > 4 * 0.048 + 0.001} {
        error "pins: act${subchannel}_victim is not beside act${subchannel}_valid"
    }
}

source flow/save.tcl
