#!/usr/bin/env tclsh
# tclsh flow/check_abstract.tcl BLOCK.lef RULES.tcl

lassign $argv lef_path rules_path
source [file join [file dirname [info script]] settings.tcl]
source $rules_path
set supply_layer M9

set failed 0
proc result {name ok detail} {
    global failed
    if {!$ok} { incr failed }
    puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

# pins and obstructions of the one macro
set fd [open $lef_path]
set size {}
set pins {}
set obstructions {}
set section ""
set layer ""
while {[gets $fd line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {use SIGNAL shapes {}}
        }
        OBS { set section obs }
        USE { if {$section eq "pin"} { dict set pins $pin use [string trimright [lindex $words 1] " ;"] } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            set rect [lrange $words 1 4]
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes [list $layer {*}$rect] }
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $rect
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
            if {$section eq "obs" && [llength $words] == 1} { set section "" }
        }
    }
}
close $fd
if {![llength $size] || ![dict size $pins]} {
    puts "FAIL abstract           no macro with a size and pins in $lef_path"
    exit 1
}
lassign $size die_x die_y
set keepout [list [expr {$die_x - $keepout_size}] [expr {$die_y - $keepout_size}] $die_x $die_y]
puts "abstract check of $lef_path: [format %.1f $die_x] x [format %.1f $die_y] um, [dict size $pins] pins"
puts "keep-out: ([join [lmap value $keepout { format %.3f $value }] {, }]) um, open on [join $keepout_layers /]; reserved tracks: one in [dict get [lindex $reserved_tracks 1] period] on [join [dict keys $reserved_tracks] /]"
puts ""

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# pins by edge
set eps 1e-6
set edges {left {} right {} bottom {} top {}}
set astray {}
set wrong_layer {}
dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} continue
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {abs($x0) < $eps} {
            set edge left
        } elseif {abs($x1 - $die_x) < $eps} {
            set edge right
        } elseif {abs($y0) < $eps} {
            set edge bottom
        } elseif {abs($y1 - $die_y) < $eps} {
            set edge top
        } else {
            lappend astray $name
            continue
        }
        set along [expr {$edge in {left right} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        dict lappend edges $edge [list $name $along]
        set wanted [expr {$edge in {left right} ? $pin_hor_layer : $pin_ver_layer}]
        if {$layer ne $wanted} { lappend wrong_layer "$name $layer" }
    }
}
set misplaced {}
foreach {edge stretch patterns} $pin_regions {
    set entries [lsort -real -index 1 [dict get $edges $edge]]
    set count [llength $entries]
    lassign $stretch low high
    foreach entry $entries {
        lassign $entry name along
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched || $along < $low || $along > $high} { lappend misplaced "$name ($edge [format %.3f $along])" }
    }
    if {$count} {
        set first [lindex $entries 0 1]
        set last [lindex $entries end 1]
        set gaps [lmap a [lrange $entries 0 end-1] b [lrange $entries 1 end] { expr {[lindex $b 1] - [lindex $a 1]} }]
        set closest [expr {$count > 1 ? [tcl::mathfunc::min {*}$gaps] : 0}]
        result pins_$edge 1 [format "%d pins from %.3f to %.3f um, closest %.3f um; %.1f um of room, %.3f um a pin" \
            $count $first $last $closest [expr {$high - $low}] [expr {($high - $low) / double($count)}]]
    } else {
        result pins_$edge 0 "no pins"
    }
}
set others [llength [dict get $edges right]]
result pins_placed [expr {![llength $astray] && ![llength $misplaced] && !$others && ![llength $wrong_layer]}] \
    "[llength $astray] pins off the edges [lrange $astray 0 4], [llength $misplaced] outside their edge's ports or stretch [lrange $misplaced 0 4], $others on the east edge, [llength $wrong_layer] on another layer [lrange $wrong_layer 0 4]"

# keep-out: no obstruction or pin on the signal layers, the straps above may cross
foreach name [dict keys $obstructions] {
    set area 0.0
    foreach rect [dict get $obstructions $name] {
        set area [expr {$area + [overlap $rect $keepout]}]
    }
    if {$name in $keepout_layers} {
        result keepout_$name [expr {$area < $eps}] [format "%.3f um2 of obstruction in the keep-out" $area]
    } elseif {[regexp {^M[0-9]+$} $name]} {
        puts [format "%-4s %-18s %s" "" keepout_$name [format "%.3f um2 of obstruction in the keep-out (straps cross it)" $area]]
    }
}
set pins_inside {}
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
        set layer [lindex $shape 0]
        if {$layer in $keepout_layers && [overlap [lrange $shape 1 4] $keepout] > 0} { lappend pins_inside "$name $layer" }
    }
}
result keepout_pins [expr {![llength $pins_inside]}] "[llength $pins_inside] pin shapes in the keep-out [lrange $pins_inside 0 4]"

# reserved tracks: each band of a wire's width is free of obstructions and pins; outside the bands
# and the keep-out the layer stays blocked
foreach {name rule} $reserved_tracks {
    dict with rule {}
    set horizontal [expr {$direction eq "horizontal"}]
    set extent [expr {$horizontal ? $die_y : $die_x}]
    set length [expr {$horizontal ? $die_x : $die_y}]
    set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set pin_shapes {}
    dict for {pin_name pin} $pins {
        foreach shape [dict get $pin shapes] {
            if {[lindex $shape 0] eq $name} { lappend pin_shapes [list $pin_name {*}[lrange $shape 1 4]] }
        }
    }
    set tracks 0
    set blocked {}
    set open_area 0.0
    for {set center [expr {$offset + $index * $pitch}]} {$center < $extent} {set center [expr {$center + $period * $pitch}]} {
        incr tracks
        set band [expr {$horizontal ? [list 0 [expr {$center - $width / 2.0}] $die_x [expr {$center + $width / 2.0}]] \
            : [list [expr {$center - $width / 2.0}] 0 [expr {$center + $width / 2.0}] $die_y]}]
        foreach rect $rects {
            if {[overlap $rect $band] > 0} { lappend blocked [format "track %.3f" $center] }
        }
        foreach shape $pin_shapes {
            if {[overlap [lrange $shape 1 4] $band] > 0} { lappend blocked "[lindex $shape 0] on [format %.3f $center]" }
        }
        set clear [expr {$pitch - $width / 2.0}]
        set opening [expr {$horizontal ? [list 0 [expr {max(0.0, $center - $clear)}] $die_x [expr {min($extent, $center + $clear)}]] \
            : [list [expr {max(0.0, $center - $clear)}] 0 [expr {min($extent, $center + $clear)}] $die_y]}]
        set open_area [expr {$open_area + [overlap $opening [list 0 0 $die_x $die_y]] - [overlap $opening $keepout]}]
    }
    set blocked_area 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set expected [expr {$die_x * $die_y - $open_area - ($name in $keepout_layers ? $keepout_size * $keepout_size : 0)}]
    result reserved_$name [expr {![llength $blocked] && $tracks > 0 && abs($blocked_area - $expected) < 1e-3}] \
        [format "%d of %d reserved tracks open, %d blocked %s; %.2f um2 of obstruction, %.2f um2 expected" \
            [expr {$tracks - [llength [lsort -unique $blocked]]}] $tracks [llength $blocked] [lrange $blocked 0 4] $blocked_area $expected]
}

# the other signal layers stay blocked outside the keep-out
foreach name $keepout_layers {
    if {[dict exists $reserved_tracks $name]} continue
    set area 0.0
    foreach rect [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set expected [expr {$die_x * $die_y - $keepout_size * $keepout_size}]
    result blocked_$name [expr {abs($area - $expected) < 1e-3}] [format "%.2f um2 of obstruction, %.2f um2 expected" $area $expected]
}

# supply pins on the top supply layer only
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
        result supply_$name 0 "no pin"
        continue
    }
    set shapes [dict get $pins $name shapes]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set total 0.0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
    }
    result supply_$name [expr {[dict get $pins $name use] eq $use && $layers eq $supply_layer && [llength $shapes] > 0}] \
        [format "%s, %d shapes on %s, %.1f um2" [dict get $pins $name use] [llength $shapes] [join $layers /] $total]
}

exit [expr {$failed ? 1 : 0}]
