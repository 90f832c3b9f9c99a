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
    write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $views/$::env(TOP).v
}
