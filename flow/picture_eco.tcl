foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the ECO's cells over the base layout: the patch's gates in yellow, its new flops in green, the
# spare gates in magenta; wires, supply nets and fillers stay out. Highlights need the GUI, which
# runs offscreen
set block [ord::get_db_block]
set flop_patterns {{*hold_cycles*} {*hold_count\[9\]*}}
if {[info exists ::env(ECO_FLOP_PATTERNS)]} {
    set flop_patterns $::env(ECO_FLOP_PATTERNS)
}
proc new_flop {name} {
    foreach pattern $::flop_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {spare_*} $name]} {
        gui::highlight_inst $name 3
    } elseif {[new_flop $name]} {
        gui::highlight_inst $name 0
    } elseif {[lsearch -exact $::env(ECO_CELLS) $name] >= 0} {
        gui::highlight_inst $name 1
    }
}
save_image -area {0 0 257.6 129.9} -width 1280 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
exit
