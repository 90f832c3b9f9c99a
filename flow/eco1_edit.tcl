# netlist edits of a functional ECO on a routed database, called by the generated edit list
set block [ord::get_db_block]
set eco_new_insts {}
set eco_new_flops {}
set eco_dead_drivers {}
set eco_ref_xy {}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_ref {name} {
    set ::eco_ref_xy [[eco_inst $name] getLocation]
}

# the candidate whose driver lies nearest to the reference place
proc eco_pick {candidates} {
    set best ""
    set best_distance 1e30
    foreach name $candidates {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set driver [eco_driver $net]
        if {$driver eq "" || $::eco_ref_xy eq ""} {
            set distance 1e29
        } else {
            lassign [[$driver getInst] getLocation] x y
            lassign $::eco_ref_xy rx ry
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        }
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: none of $candidates is a net" }
    return $best
}

# a port's input buffer output: the ECO logic loads that net, never the port net ahead of the
# buffers, whose only load must stay the port's buffer chain
proc eco_buffered {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    for {set step 0} {$step < 4} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
        }
        if {$out eq "" || $out eq "NULL"} break
        set net $out
        if {[string match input* [$inst getName]]} { return [$net getName] }
    }
    error "eco: no input buffer found behind port net $name"
}

proc eco_cell {name master args} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    # bus brackets in a flat name are kept escaped, as the netlist reader stores the base's
    # registers, so that the DEF, the SPEF and the written netlist name the new flops alike
    if {![string match {*\\\[*} $name]} {
        set name [string map [list \[ \\\[ \] \\\]] $name]
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect [eco_net $net]
    }
    lappend ::eco_new_insts $inst
    return $inst
}

# a new scan flop on its neighbour's clock leaf and scan enable, at its neighbour's place
proc eco_flop {name master neighbour clock d qn} {
    set other [eco_inst $neighbour]
    set inst [eco_cell $name $master D $d QN $qn \
        CLK [[[$other findITerm CLK] getNet] getName] SE [[[$other findITerm SE] getNet] getName]]
    $inst setLocation {*}[$other getLocation]
    lappend ::eco_new_flops [list $inst $clock]
}

proc eco_flop_output {name} {
    set net [[[eco_inst $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco: $name drives nothing" }
    return [$net getName]
}

# a flop input taken over: the old net is returned, the pin moves to a new net
proc eco_take_input {name pin new_net} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $new_net]
    return [$old getName]
}

# one input pin moves to another net
proc eco_rewire {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    $iterm disconnect
    $iterm connect [eco_net $net]
}

# nets of a point that are not a buffer's or an inverter's copy of another of them
proc eco_roots {names} {
    set roots {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        set driver [eco_driver $net]
        set copy 0
        if {$driver ne ""} {
            set master [[[$driver getInst] getMaster] getName]
            if {[string match {INV*} $master] || [string match {BUF*} $master]} {
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $names [[$iterm getNet] getName]] >= 0} {
                        set copy 1
                    }
                }
            }
        }
        if {!$copy} { lappend roots $name }
    }
    return $roots
}

# the loads of each root move to the new value (inverted where the root is the complement); the
# first root's driver keeps its net, which is returned in the point's own polarity, and the other
# roots' drivers are left without loads
proc eco_takeover {point roots true_nets inverter keep_old} {
    set old ""
    foreach name $roots {
        set net [$::block findNet $name]
        set same [expr {[lsearch -exact $true_nets $name] >= 0}]
        if {$same} {
            set target [eco_net ${::eco_name}_${point}_new]
        } else {
            set target [eco_net ${::eco_name}_${point}_new_n]
            if {[$::block findInst ${::eco_name}_inv_${point}_new] eq "NULL"} {
                eco_cell ${::eco_name}_inv_${point}_new $inverter A ${::eco_name}_${point}_new Y ${::eco_name}_${point}_new_n
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $target
            }
        }
        foreach bterm [$net getBTerms] {
            error "eco: point $point drives a port"
        }
        if {$old eq "" && !$keep_old} {
            lappend ::eco_dead_drivers [[eco_driver $net] getInst]
            set old $name
        } elseif {$old eq ""} {
            if {$same} {
                set old $name
            } else {
                eco_cell ${::eco_name}_inv_${point}_old $inverter A $name Y ${::eco_name}_${point}_old
                set old ${::eco_name}_${point}_old
            }
        } else {
            lappend ::eco_dead_drivers [[eco_driver $net] getInst]
        }
    }
    if {$old eq ""} { error "eco: point $point has no root" }
    return $old
}

proc eco_loaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 1 }
        }
    }
    return 0
}

# drivers left without loads go, and then whatever fed only them
proc eco_remove_dead {} {
    set ::eco_removed {}
    set gone {}
    set queue $::eco_dead_drivers
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $gone $inst]} continue
        if {[eco_loaded $inst]} continue
        if {[$inst getMaster] eq "NULL" || [string match {SDF*} [[$inst getMaster] getName]]} continue
        set fanin {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} {
                set driver [eco_driver $net]
                if {$driver ne ""} { lappend fanin [$driver getInst] }
            }
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        lappend ::eco_removed [$inst getName]
        dict set gone $inst 1
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        lappend queue {*}$fanin
    }
}
