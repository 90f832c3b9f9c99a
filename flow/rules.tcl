#!/usr/bin/env tclsh
# tclsh flow/rules.tcl OUT.tcl FLOW_TOP_SIGNAL_LAYER TECH.lef CELLS.lef..

lassign $argv out top_signal tech
set cell_lefs [lrange $argv 3 end]

# routing layers from the technology lef
set layers {}
set name ""
set fd [open $tech]
while {[gets $fd line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            if {[llength $words] == 2} {
                set name [lindex $words 1]
            }
        }
        TYPE {
            if {$name ne "" && [lindex $words 1] eq "ROUTING" && ![dict exists $layers $name]} {
                dict set layers $name {}
            }
        }
        DIRECTION - PITCH - WIDTH - OFFSET {
            if {$name ne "" && [dict exists $layers $name]} {
                set key [string tolower [lindex $words 0]]
                if {![dict exists $layers $name $key]} {
                    dict set layers $name $key [lindex $words 1]
                }
            }
        }
        END {
            if {[lindex $words 1] eq $name} { set name "" }
        }
    }
}
close $fd

if {![dict exists $layers $top_signal]} {
    error "rules: $top_signal is no routing layer of $tech"
}

# trunk layers: the two highest signal layers, which share the widest pitch
set signal {}
foreach layer [dict keys $layers] {
    lappend signal $layer
    if {$layer eq $top_signal} break
}
set trunk [lrange $signal end-1 end]
set pitches [lmap layer $trunk { dict get $layers $layer pitch }]
set directions [lmap layer $trunk { dict get $layers $layer direction }]
if {[lindex $pitches 0] != [lindex $pitches 1] || [lindex $directions 0] eq [lindex $directions 1]} {
    error "rules: $trunk do not form a pair of equal pitch and crossing directions"
}
foreach layer $signal {
    if {[dict get $layers $layer pitch] > [lindex $pitches 0]} {
        error "rules: $layer has a wider pitch than the trunk layers $trunk"
    }
}

# reserved tracks: every fourth track of each trunk layer, counted from the die origin
set period 4
set reserved {}
foreach layer $trunk {
    set pitch [dict get $layers $layer pitch]
    set width [dict get $layers $layer width]
    # tracks sit half a wire width off the origin where the lef gives no offset
    if {[dict exists $layers $layer offset]} {
        set offset [dict get $layers $layer offset]
    } else {
        set offset [expr {$width / 2.0}]
    }
    dict set reserved $layer [dict create \
        direction [string tolower [dict get $layers $layer direction]] \
        pitch $pitch width $width offset $offset period $period index [expr {$period - 1}]]
}

# padding: cells with six or more lef pins, supply pins counted
set padded {}
foreach lef $cell_lefs {
    set fd [open $lef]
    set cell ""
    while {[gets $fd line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set cell [lindex $words 1]
                set class ""
                set pins 0
            }
            CLASS {
                if {$cell ne "" && $class eq ""} { set class [lindex $words 1] }
            }
            PIN {
                if {$cell ne ""} { incr pins }
            }
            END {
                if {$cell ne "" && [lindex $words 1] eq $cell} {
                    if {$class eq "CORE" && $pins >= 6} { lappend padded $cell }
                    set cell ""
                }
            }
        }
    }
    close $fd
}
if {![llength $padded]} {
    error "rules: no cell with six or more pins in $cell_lefs"
}

file mkdir [file dirname $out]
set fd [open $out w]
puts $fd "set trunk_layers [list $trunk]"
puts $fd "set reserved_tracks [list $reserved]"
puts $fd "set padding_sites 1"
puts $fd "set padded_masters [list [lsort -unique $padded]]"
close $fd
puts "rules: trunk layers $trunk, one track in $period reserved, [llength $padded] padded masters"
