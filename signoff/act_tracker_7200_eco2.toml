# act_tracker_7200_eco2: functional ECO 2 (no deferral at fills, fills in turn, room for fills once the throttle has settled)
# on the DDR5-7200 grade's ECO 1 routed database; the RTL patched by ECO 1 and ECO 2 through its own
# design file, the ECO'd layout, and the grade's ECO 1 final layout as the frozen start
include = "signoff/act_tracker_7200_eco2.limits.toml"
design = "eco/eco2/design.json"
# the coverage build of the patched bench took over the default 60 minutes on a loaded machine
patience = 5

[vars]
layout = "build/eco2/flow_7200/final/act_tracker"
base = "build/eco1/flow_7200/final/act_tracker"

[files]
synth = "build/eco2/flow_7200/synth/act_tracker.v"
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
from = ["u_cdc.held_enable", "u_cdc.held_clear", "u_cdc.held_group_threshold", "u_cdc.held_row_threshold", "u_cdc.held_window_cycles", "u_cdc.held_table_base", "u_cdc.held_hold_cycles"]
reason = "configuration words held in hclk while the request toggle crosses; mc_clk loads them only when the synchronised toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.pending_enable", "u_cdc.pending_group_threshold", "u_cdc.pending_row_threshold", "u_cdc.pending_window_cycles", "u_cdc.pending_table_base", "u_cdc.pending_hold_cycles", "u_cdc.config_present"]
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


# either grade drops into the same place on the chip: pins, pin order and outline equal to the
# DDR5-6400 grade's final layout, which make signoff builds first

# the ECO's small hand-off views, written from the ECO'd database and committed by make eco2-views-commit
[[rebuilt]]
committed = "views/act_tracker_7200_eco2.lef"
built = "build/eco2/flow_7200/views/act_tracker.lef"

[[rebuilt]]
committed = "views/act_tracker_7200_eco2_slow.lib"
built = "build/eco2/flow_7200/views/act_tracker_slow.lib"

[[rebuilt]]
committed = "views/act_tracker_7200_eco2_fast.lib"
built = "build/eco2/flow_7200/views/act_tracker_fast.lib"

# the ECO keeps the ECO 1 layout: pins, pin order, outline, every start cell's place and the clock
# tree; what it takes out or adds is listed below
[frozen]
start = "$base.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_sc0.u_miss.pointer*", "u_sc1.u_miss.pointer*", "u_sc0.u_miss.nearer_lane*", "u_sc1.u_miss.nearer_lane*", "u_sc0.u_miss.fill_retry_write*", "u_sc1.u_miss.fill_retry_write*", "u_sc0.u_miss.entry*.held_write*", "u_sc1.u_miss.entry*.held_write*", "u_sc0.u_miss.entry*.forced*", "u_sc1.u_miss.entry*.forced*", "_34824_", "_35793_", "_35796_", "_37968_", "_39003_", "_53760_", "_54036_", "remap6972", "remap7237", "remap7360", "remap7361"]
reason = "the patch's 142 new flops (per subchannel the fill pointer, the nearer-candidate choice, the retry's write-port mark, and each miss entry's write-port and owed-request marks) hang on existing clock leaves; the patch's gates (eco2_*) are new, the held marks' and ready terms' inputs among them; the 11 start cells whose nets the patch now drives are taken out (names from the ECO run's figures, written by eco/eco2/frozen_except.py); the fillers are taken out and laid again around the new cells"

# the ECO's targets, set from the trial of the patch on the grade's ECO 1 routed database (make
# eco2-trial): the patch's 2930 cells and about 0.6 times as many again for the repair's buffers,
# only the start cells of the taken-over terms removed (the count written by
# eco/eco2/frozen_except.py), none moved, up to 110 threshold swaps on their
# own footprints for the closing stage's last setup misses (the run needed 93), and the reroute
# kept to the touched nets, about 15% over the nets that the ECO run's sign-off counted (7,024 at
# DDR5-6400, 6,459 at DDR5-7200)
[[goal]]
figure = "cells_added"
max = 4700

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 110

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7500
