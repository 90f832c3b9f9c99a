source flow/load.tcl
source $platform/setRC.tcl

# the hand-off constraints of one mode, with the port budgets counted from this tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(VIEW_DIR)
write_sdc $::env(VIEW_DIR)/$::env(TOP)_$::env(VIEW_MODE).sdc
