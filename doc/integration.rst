act_tracker integration notes
=============================

One ``act_tracker`` serves one DDR5 channel and sits between the channel's
two subchannel schedulers. It takes each scheduler's activates, returns a
throttle and targeted-refresh requests to it, keeps its row counts in a
16 MiB table in DRAM through its table port, and is set up by software
through an AHB-Lite slave. The ports and registers are specified in the
interface document. These notes give what the chip team must provide around
the block.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Ports
     - Edge
     - Connect to
   * - ``act0_*``, ``throttle0``, ``trr0_*``
     - west
     - scheduler of subchannel 0
   * - ``act1_*``, ``throttle1``, ``trr1_*``
     - west
     - scheduler of subchannel 1
   * - ``tbl_rd_*``, ``tbl_rsp_*``, ``tbl_wr_*``
     - south
     - the memory path to another channel's DRAM
   * - AHB-Lite
     - north
     - fabric, as a slave with a 256-byte region
   * - ``mc_clk``, ``mc_rst_n``
     - north
     - the channel's controller clock and reset
   * - ``hclk``, ``hresetn``
     - north
     - the fabric clock and reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - the chip's scan controller

The scheduler must stop issuing activates to a subchannel one cycle after it
sees its throttle high, and must issue at most one activate every two cycles
to each subchannel. An activate that breaks either rule is dropped and
flagged as a protocol error.

Scheduler rules
---------------

Besides the activate spacing and the throttle, each subchannel scheduler
must follow these rules, which the interface document states exactly:

* Drive ``actN_victim`` high with every activate that refreshes a victim of
  the request it took last, and with no other activate. Each victim whose
  ``trrN_victim_valid`` bit was set is activated once, in ``trrN_bank``.
  Victim activates may be issued while ``throttleN`` is high.
* Activate a taken request's victims promptly, back to back where the bank
  allows. The next request is offered only once they are done, and while
  other requests wait the subchannel is throttled. Victims left for 256
  cycles with the throttle high can be released, and a victim activate after
  a release or after a window start is a protocol error.
* When ``throttleN`` falls, serve a waiting table access, an activate that a
  table read or write of another tracker needs, before any own activate.
  Two trackers whose tables lie in each other's channels then always make
  progress. A scheduler that breaks this rule keeps every count, but two
  channels can stay throttled until the next window start.

Table placement
---------------

The table must lie in the DRAM of another channel. If it lay in this
channel's DRAM, the case below would deadlock:

#. Misses to many rows fill the miss entries of a subchannel while their
   table reads are outstanding.
#. The tracker raises the throttle of that subchannel.
#. The table reads need activates in this channel, which the throttled
   scheduler can no longer issue.
#. No read returns, no miss entry is freed, and the throttle stays high.

``TABLE_BASE`` holds bits 39:24 of the table's byte address, so the table is
always aligned to 16 MiB. The table port gives 64-bit word addresses (byte
address bits 39:3), and the far side maps them into the other channel's
address space. The far side must:

* complete reads and writes to one address in the order the port took them,
* apply the byte strobes of every write,
* answer every read exactly once, after any latency,
* be reset with ``mc_rst_n``, so that no response to a read from before a
  reset arrives after it.

The table needs no initialisation for correct counting, because each entry
carries a window number. Random contents can only raise counts and cause
early requests. Clearing the table to zero at boot avoids those.

Placing the table in another channel is not enough on its own. The tables of
the chip's trackers always form a loop, and two trackers whose tables lie in
each other's channels can each wait for activates that the other's throttle
forbids, as finding 19 of the design review shows. The block as built has
no cure for this. A change that is not built yet makes the throttle depend
only on what drains inside the channel, and the interface document gives
what it asks of the scheduler under its planned change to the throttle. The
scheduler will then mark each victim refresh with ``actN_victim``, refresh
every victim of a request before it is offered the next one, and issue
those refreshes even while its throttle is high. With that change a far-side
scheduler should issue a waiting table access first whenever its throttle
falls. Without that rule the block still keeps every count, but two
channels can stay throttled until the next window start.

Clocks and resets
-----------------

``mc_clk`` runs at 800 MHz and ``hclk`` at 500 MHz, and the two are
asynchronous. Both enter at the north edge. In shift mode both run at
100 MHz. The block's ``mc_clk`` tree has about 350 ps of insertion delay at
the slow corner.

``mc_rst_n`` and ``hresetn`` are asserted asynchronously and may be released
in any order, each at least four cycles of its own clock after it was
asserted, with the clock running. The fabric must keep the bus IDLE while
``hresetn`` is low, as AHB-Lite requires. Transfers from the first ``hclk``
edge after it rises are taken and held with wait states until the register
file can serve them. Firmware may configure
the block while ``mc_rst_n`` is still low, which is the usual order at
power-on, and the values it writes reach the core when ``mc_rst_n`` is
released. A fabric reset alone never changes tracking. A reset of
``mc_rst_n`` loses all counts and pending requests, and the block fetches
its configuration again from the register file.

Keep-out and routing
--------------------

The north-east corner of the block, 18 x 18 um, is kept free for the chip's
process and thermal monitor. It has no cells and no signal routing, and the
block's power straps cross it. One track in four on M6 and on M7 is left
empty across the whole block for chip routing, and no block shape lies on
it. Block signals use M1 to M7, and M8 and M9 carry power only. The power
pins are on M9.

Port timing
-----------

Budgets are external delays against the clock of the port group, counted
from the mean clock arrival at the block's port registers. Every input is
characterised with a BUFx4_ASAP7_75t_R driver and every output with a 4 fF
load, in both modes. Every budgeted output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Ports
     - Budget
     - Clock
     - Mode
   * - ``act*`` inputs
     - 440 ps
     - ``mc_clk``
     - func
   * - ``throttle*`` outputs
     - 560 ps
     - ``mc_clk``
     - func
   * - ``trr*``, each way
     - 500 ps
     - ``mc_clk``
     - func
   * - ``tbl_*``, each way
     - 625 ps
     - ``mc_clk``
     - func
   * - AHB-Lite, each way
     - 1,000 ps
     - ``hclk``
     - func
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - chain's clock
     - func
   * - ``scan_in``, ``scan_out``
     - 3,000 ps
     - chain's clock
     - shift

The resets are asynchronous. Their paths into the reset synchronisers are
bounded to 1.25 ns.

Power
-----

The static IR drop inside the block is at most 2% of the supply on each
rail. This is the block's share, and the chip's grid adds its own drop above
the M9 pins. The block draws about 28 mW at 800 MHz, of which 18 mW is the
eight SRAM macros. The cell part is an estimate until the power analysis
on the workload has run.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - ``scan_en``, ``test_mode``
     - Use
   * - func
     - 0, 0
     - normal operation
   * - shift
     - 1, 1
     - scan shift at 100 MHz, reset synchronisers bypassed

There are 16 mux-D chains. ``scan_in[k]`` feeds chain k and ``scan_out[k]``
ends it. Chains 0 to 14 are clocked by ``mc_clk`` and balanced, and chain 15
is clocked by ``hclk``. The synchronisers' first stages are not scanned.

Hand-off views
--------------

The Makefile builds these views from the routed block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the layout, with the SRAM macros merged
   * - LEF
     - abstract with pins and obstructions, leaving the keep-out and the
       reserved tracks free
   * - Liberty
     - timing models at SS 0.63 V 100 C and at FF
   * - Netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for func and shift modes

The macros' views come from the kit and are not part of the hand-off.

Software
--------

Software sets the block up while ``ENABLE`` is 0 and then writes ``ENABLE``
= 1:

#. ``TABLE_BASE``, the table's byte address bits 39:24 in another channel's
   DRAM,
#. ``THRESHOLDS``,
#. ``WINDOW_CYCLES``, the refresh window in ``mc_clk`` cycles (25,600,000
   for 32 ms at 800 MHz),
#. ``CTRL.ENABLE`` = 1, which starts the first window.

Counting begins when the window start that ``ENABLE`` begins has cleared
the block's counts, about 270 ``mc_clk`` cycles after the write takes
effect, and every later rise of ``ENABLE`` does the same. The throttles are
high meanwhile, and activates are not counted.

Thresholds, table base and window length written while tracking runs take
effect at the next window start. To move the table, software writes
``ENABLE`` = 0, the new ``TABLE_BASE`` and ``ENABLE`` = 1. The old table can
still receive write-backs until the window start that this begins has ended,
and a write already offered at the table port then still goes to it, so the
old region must stay mapped until that write has left.

``ROW_THRESHOLD`` must be at most half the DRAM's flip threshold, less 7.
Counts restart at every window start, and a window start is not aligned with
the DRAM's own refresh, so an aggressor's activates can be split across two
windows. The 7 covers the activates that a row gains while its count is
fetched from the table, at a table read latency of about 120 cycles, and
while the fetched count waits for the block's cache to take it, which the
block bounds by throttling. It also covers a row whose fetched count is
dropped at a window start. For a flip threshold of 1,000 activates,
``ROW_THRESHOLD`` must be 493 or less. If the table's read latency is
longer, the margin grows by one for every 38 cycles (one tRC). The planned change
to the throttle raises the 7 to 16, for refreshes that the block must let
through uncounted or late when the table side is slow, and the limit for a
flip threshold of 1,000 becomes 484.

``GROUP_THRESHOLD`` sets when a group's rows start to be counted one by
one. A row of a split group starts at ``GROUP_THRESHOLD``, so a lower value
makes counting more exact at the cost of more cache misses and table
traffic. A quarter of ``ROW_THRESHOLD`` is a good start, as in the reset
values of 64 and 256.

A set ``STATUS.PROTOCOL_ERROR`` means that a scheduler broke the activate
rules, and the dropped activates were not counted. Software clears it by
writing 1 to bit 16 of STATUS. A reset of ``mc_rst_n`` also clears it, and a
fabric reset leaves it as it was. The throttle-cycles counters show how
often the block held a scheduler back. Apart from window starts, the
throttle rises when the table's latency or a stalled port fills the block's
queues, and when nearly every activate of a subchannel falls on one of its
two cache macros, which a single row hammered at tRC between hits to rows
of that macro can cause.
