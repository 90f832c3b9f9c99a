set top $env(TOP)
set out $env(SYNTH_DIR)

set_thread_count $env(FLOW_THREADS)

# libraries: standard cells (LVT first, so it sets units), then the macros
foreach lib $env(FLOW_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(FLOW_MACRO_LIBS) {
    read_liberty $lib
}

# flops map to DFFHQN, which has the scan twin SDFH
set_dont_use $env(FLOW_DONT_USE)

# register names follow the RTL until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter MISS_ENTRIES=$env(MISS_ENTRIES) {*}$env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $env(FLOW_FUNC_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/timing.rpt
