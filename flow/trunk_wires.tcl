# a trunk shape off the trunk layers is pin access when it lies wholly inside the bounding box of
# one of its net's pins grown by this much on every side; a free M6 or M7 track lies within 0.1 um
# of any point, so this leaves room for the via stack and a short jog and no more
set access_reach_um 0.5
set access_reach [expr {round($access_reach_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc grown_boxes {net} {
    global access_reach
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $access_reach}] [expr {[$box yMin] - $access_reach}] \
            [expr {[$box xMax] + $access_reach}] [expr {[$box yMax] + $access_reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [expr {[$box xMin] - $access_reach}] [expr {[$box yMin] - $access_reach}] \
                    [expr {[$box xMax] + $access_reach}] [expr {[$box yMax] + $access_reach}]]
            }
        }
    }
    return $boxes
}

proc inside_any {box windows} {
    lassign $box x0 y0 x1 y1
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} { return 1 }
    }
    return 0
}

# wires and vias of a net that leave the trunk layers outside pin access
proc trunk_strays {net layer_names} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set windows [grown_boxes $net]
    set strays {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set what "via [join $layers -]"
        } else {
            set layers [list [[$shape getTechLayer] getName]]
            set what "wire [lindex $layers 0]"
        }
        set off 0
        foreach layer $layers {
            if {$layer ni $layer_names} { set off 1 }
        }
        if {$off && ![inside_any $box $windows]} {
            lappend strays [format "%s (%.3f, %.3f)-(%.3f, %.3f)" $what {*}[lmap value $box { expr {$value / 1000.0} }]]
        }
    }
    return $strays
}
