include = "signoff/act_tracker.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final/act_tracker"

[files]
synth = "build/flow/synth/act_tracker.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# scan ports: functional mode keeps them at the register port budget; shift mode gives every port
# three of its 10 ns
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock-domain crossings, all in u_cdc but the clearing level
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.fetch_request", "u_cdc.readback_request", "u_cdc.readback_ack", "u_cdc.register_valid", "u_cdc.snapshot_request", "u_cdc.snapshot_ack", "u_window.clearing"]
reason = "request and acknowledge toggles and slow levels, each through a two-stage sync_cell"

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
