# act_tracker_7200: the DDR5-7200 speed grade, mc_clk at 900 MHz; the same design, scan and crossings
# as act_tracker, with the grade's own constraints, layout and views
include = "signoff/act_tracker_7200.limits.toml"
design = "design.json"

[vars]
layout = "build/flow_7200/final/act_tracker"

[files]
synth = "build/flow_7200/synth/act_tracker.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_7200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_7200.sdc"]

# the workload for power runs mc_clk at the grade's period; the sign-off's bench runs keep the
# design's first clock, 1.25 ns, and make bench PERIOD_NS=1.111 runs them all at the grade's
[power]
workload = "test=workload +period_ns=1.111"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, so the RTL holds the scan ports with outputs tied low"

# scan ports: functional mode keeps them at the refresh-request budget of the grade, 445 ps (500 ps
# times 1,111 / 1,250, rounded up; chain 15 on hclk keeps 500 ps in the constraints); shift mode gives
# every port three of its 10 ns
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock-domain crossings, all in u_cdc but the clearing level
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.fetch_request", "u_cdc.readback_request", "u_cdc.readback_ack", "u_cdc.register_valid", "u_cdc.snapshot_request", "u_cdc.snapshot_ack", "u_cdc.core_running", "u_window.clearing"]
reason = "request and acknowledge toggles and slow levels (register-valid, core running, clearing), each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_enable", "u_cdc.held_clear", "u_cdc.held_group_threshold", "u_cdc.held_row_threshold", "u_cdc.held_window_cycles", "u_cdc.held_table_base"]
reason = "configuration words held in hclk while the request toggle crosses; mc_clk loads them only when the synchronised toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.pending_enable", "u_cdc.pending_group_threshold", "u_cdc.pending_row_threshold", "u_cdc.pending_window_cycles", "u_cdc.pending_table_base", "u_cdc.config_present"]
reason = "live configuration held in mc_clk; the register file loads it only after the synchronised read-back acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_select", "u_cdc.snapshot_value"]
reason = "counter select and snapshot word held while the snapshot request and acknowledge toggles cross"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n"]
to = ["u_mc_reset.sync_first", "u_mc_reset.sync_second"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_h_reset.sync_first", "u_h_reset.sync_second"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["mc_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode takes the resets straight from the pins during scan shift, with both clocks at 10 ns and the resets held by the tester"

# AHB-Lite inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the register map is 256 bytes, decoded from haddr[7:0] once the fabric's decoder has selected the slave by hsel; burst, protection and lock attributes and the SEQ/NONSEQ difference change nothing in a slave that takes single word transfers"

# the small hand-off views of this grade, committed by make views-commit GRADE=7200
[[rebuilt]]
committed = "views/act_tracker_7200.lef"
built = "build/flow_7200/views/act_tracker.lef"

[[rebuilt]]
committed = "views/act_tracker_7200_slow.lib"
built = "build/flow_7200/views/act_tracker_slow.lib"

[[rebuilt]]
committed = "views/act_tracker_7200_fast.lib"
built = "build/flow_7200/views/act_tracker_fast.lib"

# either grade drops into the same place on the chip: pins, pin order and outline equal to the
# DDR5-6400 grade's final layout, which make signoff builds first
[frozen]
start = "build/flow/final/act_tracker.def"
keep = ["pins", "pin_order", "outline"]
reason = "the DDR5-7200 grade shares the DDR5-6400 grade's outline, floorplan and pins, so that the chip takes either"
