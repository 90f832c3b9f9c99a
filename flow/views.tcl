source flow/load.tcl
source flow/routed_timing.tcl
source $platform/setRC.tcl
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef

    # the abstract leaves the reserved M6 and M7 tracks open for the chip's routing: each trunk
    # layer's blockage becomes stripes over the block's own tracks, with room for a wire between
    set file [open $views/$::env(TOP).lef]
    set lef [read $file]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_x [expr {[$die dx] / double($dbu)}]
    set die_y [expr {[$die dy] / double($dbu)}]
    foreach {name rule} $reserved_tracks {
        dict with rule {}
        set horizontal [expr {$direction eq "horizontal"}]
        set extent [expr {$horizontal ? $die_y : $die_x}]
        set clear [expr {$pitch - $width / 2.0}]
        set rects {}
        set from 0.0
        set openings 0
        for {set center [expr {$offset + $index * $pitch}]} {$center < $extent} {set center [expr {$center + $period * $pitch}]} {
            lappend rects [list $from [expr {$center - $clear}]]
            set from [expr {$center + $clear}]
            incr openings
        }
        lappend rects [list $from $extent]
        set lines {}
        foreach pair $rects {
            lassign $pair low high
            if {$high <= $low} continue
            if {$horizontal} {
                lappend lines [format "     RECT  0 %.4f %.4f %.4f ;" $low $die_x $high]
            } else {
                lappend lines [format "     RECT  %.4f 0 %.4f %.4f ;" $low $high $die_y]
            }
        }
        set pattern "(    LAYER $name ;\n)     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
        if {![regsub $pattern $lef "\\1[join $lines \n]\n" lef]} {
            error "views: no whole-die blockage on $name in the abstract"
        }
        puts "views: $name blockage open on $openings reserved tracks"
    }
    set file [open $views/$::env(TOP).lef w]
    puts -nonewline $file $lef
    close $file
    write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $views/$::env(TOP).v
}
