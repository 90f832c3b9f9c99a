# cell kinds by master, from the Liberty
set cell_kinds {}
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set kind other
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne ""} {
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind repeater
            } elseif {[get_property $cell is_clock_gate]} {
                set kind gate
            }
        }
        dict set cell_kinds $name $kind
    }
    return [dict get $cell_kinds $name]
}

# trunk nets feed a buffer, inverter or clock gate and leaf nets feed only sinks, the load pins
# that are no part of the tree
proc clock_network {root} {
    set network [dict create trunks {} leaves {} repeaters 0 gates 0 sinks {}]
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "other"} {
                dict lappend network sinks $iterm
                continue
            }
            set feeds_tree 1
            dict incr network [expr {$kind eq "gate" ? "gates" : "repeaters"}]
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
        dict set network [expr {$feeds_tree ? "trunks" : "leaves"}] [$net getName] $net
    }
    return $network
}
