source flow/load.tcl
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(NETLIST_OUT)
