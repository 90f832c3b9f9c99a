# the nets of each clock tree, from its port down through buffers, inverters and clock gates:
# a net that reaches a register or macro clock pin is a leaf, every other one is trunk
proc clock_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]}
}

proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        set below {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[clock_tree_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net } else { lappend trunk $net }
        lappend nets {*}$below
    }
    list $trunk $leaves
}

# trunk nets get the trunk rule, and keep to the trunk layers; set_routing_layers -clock counts a
# net that ends on clock gates as a leaf, so the layers of those come from the tool's hook
proc clock_trunk_rules {} {
    global trunk_layers clock_trunk_spacing
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        set range [join $trunk_layers :]
        create_ndr -name clock_trunk -spacing [list $range $clock_trunk_spacing]
    }
    set ::trunk_nets {}
    foreach port {mc_clk hclk} {
        lassign [clock_tree_nets $port] trunk leaves
        foreach net $trunk {
            assign_ndr -ndr clock_trunk -net [$net getName]
            lappend ::trunk_nets $net
        }
    }
    flow_hook clock_trunk
    puts "clock trunk: [llength $::trunk_nets] nets on the trunk rule and layers"
}
