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
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
    lappend missing [$bterm getName]
}
if {[llength $missing]} {
    error "pins: no edge for $missing"
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

source flow/save.tcl
