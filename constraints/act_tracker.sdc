source /opt/signoff/sdc.tcl

# speed grade, chosen by the mode file: DDR5-6400 (mc_clk at 800 MHz) unless it sets grade 7200
# (DDR5-7200, mc_clk at 900 MHz). For each grade: the functional mc_clk period and port budgets in ps;
# the 7200 budgets keep the 6400 share of the period (times 1,111 / 1,250, rounded up), and hclk's
# AHB-Lite budget and chain 15's scan budget stay, since hclk does not change
if {![info exists grade]} {
    set grade 6400
}
set grade_table {
    6400 {mc_clk 1250 act 440 throttle 560 trr 500 table 625 ahb 1000 mc_scan 500 h_scan 500}
    7200 {mc_clk 1111 act 392 throttle 498 trr 445 table 556 ahb 1000 mc_scan 445 h_scan 500}
}
if {![dict exists $grade_table $grade]} {
    error "act_tracker.sdc: no speed grade $grade"
}
set budget [dict get $grade_table $grade]
# every crossing and the reset release are bounded to one functional mc_clk period, in both modes
set crossing_bound [dict get $budget mc_clk]
if {$mode eq "func"} {
    set mc_period [dict get $budget mc_clk]
    set h_period 2000
} else {
    set mc_period 10000
    set h_period 10000
}

# mc_clk
create_clock -name mc_clk -period $mc_period [get_ports mc_clk]
set_clock_uncertainty -setup 40 [get_clocks mc_clk]
set_clock_uncertainty -hold 10 [get_clocks mc_clk]

# hclk
create_clock -name hclk -period $h_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test controls
set test_level [expr {$mode eq "shift"}]
# scan_en is static within a mode: 0 in func, 1 in shift
set_case_analysis $test_level [get_ports scan_en]
# test_mode is static within a mode: 0 in func, 1 in shift, where it bypasses the reset synchronisers
set_case_analysis $test_level [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets in ps: the functional figures in func, one share of the 10 ns clocks in shift
if {$mode eq "func"} {
    set act_budget [dict get $budget act]
    set throttle_budget [dict get $budget throttle]
    set trr_budget [dict get $budget trr]
    set table_budget [dict get $budget table]
    set ahb_budget [dict get $budget ahb]
    set mc_scan_budget [dict get $budget mc_scan]
    set h_scan_budget [dict get $budget h_scan]
} else {
    set act_budget 3000
    set throttle_budget 3000
    set trr_budget 3000
    set table_budget 3000
    set ahb_budget 3000
    set mc_scan_budget 3000
    set h_scan_budget 3000
}
set mc [at_mean_arrival mc_clk]
set h [at_mean_arrival hclk]

# activates and throttles, mc_clk
set act_in [get_ports {act0_* act1_*}]
set throttle_out [get_ports {throttle0 throttle1}]
set_input_delay {*}$mc -max $act_budget $act_in
set_input_delay {*}$mc -min 0 $act_in
set_output_delay {*}$mc -max $throttle_budget $throttle_out
set_output_delay {*}$mc -min 0 $throttle_out

# refresh requests, mc_clk
set trr_in [get_ports {trr0_ready trr1_ready}]
set trr_out [get_ports {trr0_valid trr0_bank* trr0_row* trr0_victim* trr1_valid trr1_bank* trr1_row* trr1_victim*}]
set_input_delay {*}$mc -max $trr_budget $trr_in
set_input_delay {*}$mc -min 0 $trr_in
set_output_delay {*}$mc -max $trr_budget $trr_out
set_output_delay {*}$mc -min 0 $trr_out

# table port, mc_clk
set table_in [get_ports {tbl_rd_ready tbl_rsp_valid tbl_rsp_data* tbl_rsp_tag* tbl_wr_ready}]
set table_out [get_ports {tbl_rd_valid tbl_rd_addr* tbl_rd_tag* tbl_rsp_ready tbl_wr_valid tbl_wr_addr* tbl_wr_data* tbl_wr_strb*}]
set_input_delay {*}$mc -max $table_budget $table_in
set_input_delay {*}$mc -min 0 $table_in
set_output_delay {*}$mc -max $table_budget $table_out
set_output_delay {*}$mc -min 0 $table_out

# ahb-lite, hclk
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$h -max $ahb_budget $ahb_in
set_input_delay {*}$h -min 0 $ahb_in
set_output_delay {*}$h -max $ahb_budget $ahb_out
set_output_delay {*}$h -min 0 $ahb_out

# scan chains 0 to 14, mc_clk
set mc_scan_in {}
set mc_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend mc_scan_in [get_ports "scan_in\[$chain\]"]
    lappend mc_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$mc -max $mc_scan_budget $mc_scan_in
set_input_delay {*}$mc -min 0 $mc_scan_in
set_output_delay {*}$mc -max $mc_scan_budget $mc_scan_out
set_output_delay {*}$mc -min 0 $mc_scan_out

# scan chain 15, hclk
set h_scan_in [get_ports {scan_in[15]}]
set h_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$h -max $h_scan_budget $h_scan_in
set_input_delay {*}$h -min 0 $h_scan_in
set_output_delay {*}$h -max $h_scan_budget $h_scan_out
set_output_delay {*}$h -min 0 $h_scan_out

# resets
set resets [get_ports {mc_rst_n hresetn}]
if {$mode eq "func"} {
    # mc_rst_n and hresetn are asserted asynchronously and released through the reset synchronisers,
    # so they are bounded to one mc_clk period from the pin instead of a budget
    set_max_delay $crossing_bound -ignore_clock_latency -from $resets
} else {
    # in shift test_mode takes the resets straight to every register, held steady by the tester, so
    # they are bounded to one functional mc_clk period like the synchronised release
    set_max_delay $crossing_bound -ignore_clock_latency -from $resets
}
if {$mode eq "func"} {
    # no hold check on the asynchronous resets, whose release is synchronised inside
    set_false_path -hold -from $resets
} else {
    # no hold check on the resets in shift, where the tester holds them steady while the clocks run
    set_false_path -hold -from $resets
}

# crossings between mc_clk and hclk
# configuration words cross as held data behind a toggle synchroniser, so a crossing path is bounded
# to one mc_clk period and not timed against the unrelated edges
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mc_clk]
# the counter snapshot, the acknowledges and the core-running flag cross the other way the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks hclk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mc_clk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks hclk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
# the SRAM macros have a typical view only, so their delays get a 10% derate
set_timing_derate -early 0.90 -cell_delay $macros
# the same 10% on the late side for the typical-only SRAM macros
set_timing_derate -late 1.10 -cell_delay $macros
