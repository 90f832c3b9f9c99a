# the ECO's new logic, one module a run (its name is the argument), with the grade's libraries and cell choices; no timing
# constraints, since the module's ports are nets of a routed netlist that repair times in place
set out $env(ECO_LOGIC_DIR)

set_thread_count $env(FLOW_THREADS)

foreach lib $env(FLOW_CELL_LIBS) {
    read_liberty $lib
}

set_dont_use $env(FLOW_DONT_USE)
set_design_rules -same_polarity

set top [lindex $argv 0]
read_rtl -top $top $env(ECO_LOGIC_RTL)
link_design $top
# a later ECO may build its logic for speed (ECO_LOGIC_GOAL=speed), where its paths meet the
# slowest start cells; the default keeps ECO 1's logic as it was built
if {[info exists ::env(ECO_LOGIC_GOAL)] && $::env(ECO_LOGIC_GOAL) ne ""} {
    synthesize -goal $::env(ECO_LOGIC_GOAL)
} else {
    synthesize
}
write_netlist $out/$top.v
report_cell_usage > $out/$top.cells.rpt
