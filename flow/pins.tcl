source flow/load.tcl

# every port has an edge; a port left out or named twice stops the stage. The west edge is placed
# pin by pin in the order of its list, each subchannel beside its own slice; the other edges are
# left to the pin placer within their stretch
set placed {}
set west {}
foreach {edge stretch patterns} $pin_regions {
    set ports [get_ports $patterns]
    set names [lmap port $ports { get_name $port }]
    set twice [lmap name $names { if {$name in $placed} { set name } else continue }]
    if {[llength $twice]} {
        error "pins: on two edges: $twice"
    }
    lappend placed {*}$names
    if {$edge eq "left"} {
        foreach pattern $patterns {
            foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
                if {$name ni $west} { lappend west $name }
            }
        }
        lassign $stretch west_low west_high
        continue
    }
    set_io_pin_constraint -pin_names $ports -region $edge:[join $stretch -]
    lassign $stretch low high
    puts [format "pins: %s edge, %d pins over %.1f um" $edge [llength $names] [expr {$high - $low}]]
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
    lappend missing [$bterm getName]
}
if {[llength $missing]} {
    error "pins: no edge for $missing"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {($west_high - $west_low) / double([llength $west])}]

if {[info exists ::env(PIN_SOURCE)]} {

    # the DDR5-7200 grade copies every signal pin of the DDR5-6400 layout, shape and place, so that
    # either grade fits the same place on the chip; the pin placer would order them by its own netlist
    set file [open $::env(PIN_SOURCE)]
    set text [read $file]
    close $file
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        error "pins: no PINS section in $::env(PIN_SOURCE)"
    }
    set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set copied {}
    foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pin_pattern $pin_text] {
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        lappend copied $name
    }
    set ports [lsort -unique $placed]
    set uncopied [lmap name $ports { if {$name in $copied} continue else { set name } }]
    if {[llength $uncopied] || [llength $copied] != [llength $ports]} {
        error "pins: [llength $copied] pins copied from $::env(PIN_SOURCE) for [llength $ports] ports; not copied: $uncopied"
    }
    puts [format "pins: %d pins copied from %s" [llength $copied] $::env(PIN_SOURCE)]

} else {

    # west pins at an even pitch on M4 tracks from the low end of the stretch
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_hor_layer]] getGridY]
    set index 0
    set track_index 0
    foreach name $west {
        set target [expr {round(($west_low + $index * $pitch) * $dbu)}]
        while {[lindex $tracks $track_index] < $target} { incr track_index }
        place_pin -pin_name $name -layer $pin_hor_layer -location [list 0 [expr {[lindex $tracks $track_index] / double($dbu)}]] \
            -pin_size {0.084 0.024} -force_to_die_boundary
        incr track_index
        incr index
    }
    puts [format "pins: left edge, %d pins from %.1f um, %.3f um a pin" [llength $west] $west_low $pitch]

    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}

# the check: each victim mark in the slot next to its activate valid, each subchannel in its own half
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
    if {abs($at - $valid) > $pitch + 0.048} {
        error "pins: act${subchannel}_victim is not beside act${subchannel}_valid"
    }
}

set low_high {}
foreach subchannel {0 1} {
    set ys [lmap name [lsearch -all -inline -regexp $west "^(act|trr|throttle)${subchannel}"] { pin_y [$block findBTerm $name] }]
    lappend low_high [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}
if {[lindex $low_high 1] >= [lindex $low_high 2]} {
    error "pins: the west pins of the two subchannels overlap: $low_high"
}
puts [format "pins: subchannel 0 from %.3f to %.3f um, subchannel 1 from %.3f to %.3f um" {*}$low_high]

source flow/save.tcl
