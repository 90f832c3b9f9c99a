source flow/load.tcl
if {[info exists ::env(DEF_IN)]} {
    read_def $::env(DEF_IN)
    read_sdc $::env(FLOW_SDC)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failed 0
set lines {}

source flow/trunk_wires.tcl

proc result {name ok detail} {
    global failed lines
    if {!$ok} { incr failed }
    lappend lines [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}
proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}
proc place {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0], [um $y0])-([um $x1], [um $y1])"
}

# routing: every net of two or more pins has wires
set routable 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr routable
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {$routable && [llength $unrouted] == $routable} {
    result routing 0 "no routing: none of the $routable nets has wires"
} else {
    result routing [expr {$routable > 0 && ![llength $unrouted]}] \
        "[llength $unrouted] of $routable nets without wires [lrange $unrouted 0 4]"
}

# clock trunks of every clock of the constraints
source flow/clock_tree.tcl
set trunks {}
set leaves 0
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            result clock_root 0 "[get_name $clock]: source [get_full_name $source] is no connected port"
            continue
        }
        lappend roots [get_name $clock]
        set network [clock_network [$port getNet]]
        set trunks [dict merge $trunks [dict get $network trunks]]
        incr leaves [dict size [dict get $network leaves]]
    }
}
if {![llength $roots]} {
    result clock_root 0 "no clock port found in the constraints"
}

# reserved tracks in database units, by layer
set reserved {}
foreach {name rule} $reserved_tracks {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "check_manufacturing: reserved layer $name is not in the technology"
    }
    set pitch [expr {round([dict get $rule pitch] * $dbu)}]
    dict set reserved $layer [dict create name $name \
        base [expr {round([dict get $rule offset] * $dbu) + [dict get $rule index] * $pitch}] \
        group [expr {$pitch * [dict get $rule period]}] \
        half [expr {round([dict get $rule width] * $dbu / 2)}] \
        horizontal [expr {[dict get $rule direction] eq "horizontal"}]]
}
set reserved_hits {}
foreach {layer rule} $reserved { dict set reserved_hits [dict get $rule name] {} }

# a shape is on a reserved track when it overlaps the band of a reserved wire's width
proc on_reserved {layer box} {
    global reserved
    set rule [dict get $reserved $layer]
    lassign $box x0 y0 x1 y1
    if {[dict get $rule horizontal]} {
        set lo $y0
        set hi $y1
    } else {
        set lo $x0
        set hi $x1
    }
    set base [dict get $rule base]
    set group [dict get $rule group]
    set half [dict get $rule half]
    set k [expr {($lo - $half - $base) / $group}]
    for {set t [expr {$base + $k * $group}]} {$t - $half < $hi} {incr t $group} {
        if {$t + $half > $lo} { return 1 }
    }
    return 0
}
proc note_shape {layer box owner} {
    global reserved reserved_hits
    if {![dict exists $reserved $layer]} return
    if {[on_reserved $layer $box]} {
        dict lappend reserved_hits [dict get $reserved $layer name] "$owner [place $box]"
    }
}

# via shapes by layer, relative to the via's box
set via_cache {}
proc via_shapes {via} {
    global via_cache
    if {![dict exists $via_cache $via]} {
        set box [$via getBBox]
        set shapes {}
        foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend shapes [list $layer [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] \
                [expr {[$shape xMax] - [$box xMin]}] [expr {[$shape yMax] - [$box yMin]}]]
        }
        dict set via_cache $via [list [$via getBottomLayer] [$via getTopLayer] $shapes]
    }
    return [dict get $via_cache $via]
}

set trunk_layer_objects [lmap name $trunk_layers { $tech findLayer $name }]
set trunk_length 0
set access_shapes 0
set off_trunk {}
set off_trunk_length 0

# routed wires of every net
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set trunk [dict exists $trunks $name]
    if {$trunk} { set windows [grown_boxes $net] }
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [via_shapes $via] bottom top shapes
            foreach piece $shapes {
                lassign $piece layer px0 py0 px1 py1
                note_shape $layer [list [expr {[$shape xMin] + $px0}] [expr {[$shape yMin] + $py0}] \
                    [expr {[$shape xMin] + $px1}] [expr {[$shape yMin] + $py1}]] "$name via"
            }
            set on_trunk [expr {$bottom in $trunk_layer_objects && $top in $trunk_layer_objects}]
            set what "via [$bottom getName]-[$top getName]"
            set length 0
        } else {
            set layer [$shape getTechLayer]
            note_shape $layer $box "$name wire"
            set on_trunk [expr {$layer in $trunk_layer_objects}]
            set what "wire [$layer getName]"
            set length [expr {max([$shape getDX], [$shape getDY])}]
        }
        if {!$trunk} continue
        if {$on_trunk} {
            incr trunk_length $length
        } elseif {[inside_any $box $windows]} {
            incr access_shapes
        } else {
            lappend off_trunk "$name $what [place $box]"
            incr off_trunk_length $length
        }
    }
}

# special wires, power included
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach piece [$sbox getViaBoxes] {
                    set layer [$piece getTechLayer]
                    if {$layer eq "NULL"} continue
                    note_shape $layer [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]] "[$net getName] special via"
                }
            } else {
                note_shape [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] "[$net getName] special wire"
            }
        }
    }
}

# pins and obstructions of cells and macros on the reserved layers
set master_shapes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set key [$master getName]
    if {![dict exists $master_shapes $key]} {
        set shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {[dict exists $reserved $layer]} { lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[dict exists $reserved $layer]} { lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        dict set master_shapes $key $shapes
    }
    set shapes [dict get $master_shapes $key]
    if {![llength $shapes] || ![$inst isPlaced]} continue
    set transform [$inst getTransform]
    foreach piece $shapes {
        lassign $piece layer x0 y0 x1 y1
        set rect [odb::new_Rect $x0 $y0 $x1 $y1]
        $transform apply $rect
        note_shape $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "[$inst getName] ($key)"
    }
}

# block pins and metal fill
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            note_shape [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "pin [$bterm getName]"
        }
    }
}
foreach fill [$block getFills] {
    set rect [odb::new_Rect 0 0 0 0]
    $fill getRect $rect
    note_shape [$fill getTechLayer] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "fill"
}

# padding: no cell but a filler within the padding of a padded cell's side, in the same row
set padded {}
foreach name $padded_masters { dict set padded $name 1 }
set rows [$block getRows]
if {![llength $rows]} {
    error "check_manufacturing: the database has no rows"
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
set pad [expr {$padding_sites * $site_width}]
set buckets {}
set padded_count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    set is_padded [dict exists $padded [$master getName]]
    if {$is_padded} { incr padded_count }
    set entry [list [$box xMin] [$box xMax] [$inst getName] $is_padded [expr {[$master getType] eq "CORE_SPACER"}]]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} { dict lappend buckets $row $entry }
}
set pairs {}
dict for {row entries} $buckets {
    set entries [lsort -integer -index 0 $entries]
    set widest [tcl::mathfunc::max {*}[lmap entry $entries { expr {[lindex $entry 1] - [lindex $entry 0]} }]]
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $entries $i] x0 x1 name is_padded
        if {!$is_padded} continue
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            lassign [lindex $entries $j] ox0 ox1 other other_padded filler
            if {$ox0 < $x0 - $pad - $widest} break
            if {!$filler && $ox1 > $x0 - $pad} { dict set pairs [lsort [list $name $other]] $row }
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $entries $j] ox0 ox1 other other_padded filler
            if {$ox0 >= $x1 + $pad} break
            if {!$filler} { dict set pairs [lsort [list $name $other]] $row }
        }
    }
}

# results
set trunk_count [dict size $trunks]
result clock_trunks [expr {$trunk_count > 0}] \
    "$trunk_count trunk nets and $leaves leaf nets under [join $roots {, }]"
set bare [lmap net [dict values $trunks] { if {[$net getWire] eq "NULL"} { $net getName } else continue }]
result trunk_layers [expr {![llength $off_trunk] && ![llength $bare]}] \
    [format "%d trunk nets without wires, %d trunk shapes off %s outside pin access, %.3f um of wire; %.1f um of trunk wire on %s, %d pin access shapes %s" \
        [llength $bare] [llength $off_trunk] [join $trunk_layers /] [expr {$off_trunk_length / double($dbu)}] \
        [expr {$trunk_length / double($dbu)}] [join $trunk_layers /] $access_shapes [lrange $off_trunk 0 4]]
dict for {name hits} $reserved_hits {
    result reserved_$name [expr {![llength $hits]}] "[llength $hits] shapes on reserved tracks [lrange $hits 0 4]"
}
result padding [expr {![dict size $pairs]}] \
    "[dict size $pairs] pairs of cells closer than $padding_sites site beside a padded cell, $padded_count padded cells [lrange [dict keys $pairs] 0 4]"

set source [expr {[info exists ::env(DEF_IN)] ? $::env(DEF_IN) : $::env(STAGE_IN)}]
set header [list \
    "manufacturability check of $source, scripts at commit $::env(CHECK_COMMIT)" \
    "trunk nets: nets of a clock network that feed a buffer, inverter or clock gate; leaf nets feed only registers and macros" \
    "pin access: a trunk shape off [join $trunk_layers /] that lies wholly inside a pin's bounding box of the net grown by $access_reach_um um on each side" \
    "reserved track: a band of the track's wire width; any wire, via, pin, fill or supply shape overlapping it counts, routing obstructions do not" \
    "padding: a cell other than a filler or decap (LEF class CORE SPACER) within $padding_sites site ([um $pad] um) of a padded cell's side in the same row" \
    ""]
set report [open $::env(CHECK_REPORT) w]
puts $report [join [concat $header $lines] \n]
close $report
puts [join $lines \n]
if {$failed} {
    error "check_manufacturing: $failed checks failed"
}
