# act_tracker_7200_eco2: ECO 2 of the DDR5-7200 speed grade, on the layout of ECO 1, the specification's limits
# the same limits as act_tracker_7200; the ECO's own targets stand in its configuration
# the outline and targets of act_tracker_eco2; mc_clk at 900 MHz, a quarter of the 3,600 MHz
# DRAM clock, and the mc_clk port budgets at the same share of the period as at 800 MHz

kind = "block"
kit = "asap7"
cells = 80000                  # ceiling: twice the planned size, 40,000 placed with 32 miss entries

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 2.25, fakeram7_64x256 = 2.8125 }   # 2.0 and 2.5 mW at 800 MHz, scaled to 900 MHz

[timing]
max_delay_ns = 1.111           # crossings bounded to one mc_clk period

# clocks, by mode
[[timing.clock]]
name = ["mc_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["mc_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# port budgets, functional mode: 440, 560, 500 and 625 ps at 1,250 ps, times 1,111 / 1,250, rounded up
[[timing.port]]
name = ["act*"]
modes = ["func"]
input_ns = [0.0, 0.392]

[[timing.port]]
name = ["throttle*"]
modes = ["func"]
output_ns = [0.0, 0.498]

[[timing.port]]
name = ["trr*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_throttle_cycles"          # workload window, either throttle high
max = 0

[[goal]]
figure = "bench_activate_interval_cycles" # workload's offered spacing per subchannel
max = 2

[[goal]]
figure = "bench_miss_rate"                # workload misses per activate to a split group
min = 0.125

[[goal]]
figure = "bench_fill_latency_cycles"      # the workload's 120 cycles; 150 ns at 900 MHz is 135 cycles
min = 120

[[goal]]
figure = "bench_workload_activates"       # activates in the workload window, both subchannels
min = 10000

[[goal]]
figure = "bench_hit_latency_cycles"       # uncontended hit, activate valid to request valid
max = 8

# outline of act_tracker: 257.6 x 129.9 um die, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33461
max = 33463
