source flow/load.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# padding: one site each side of every cell with six or more pins
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# first placement, for the scan order
global_placement -timing_driven -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# scan_en and test_mode are held by case analysis, so their buffer trees are built explicitly
repair_design -case_ports
global_connect

# second placement, from the first
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place

# tie cells that repair has emptied, such as the one of the scan outputs, go
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
estimate_parasitics -placement

set report_name place
source flow/report.tcl
source flow/save.tcl
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT).v
