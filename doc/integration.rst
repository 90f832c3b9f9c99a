act_tracker integration notes
=============================

One ``act_tracker`` serves one DDR5 channel and sits between the channel's
two subchannel schedulers. It takes each scheduler's activates, returns a
throttle and targeted-refresh requests to it, keeps its row counts in a
16 MiB table in DRAM through its table port, and is set up by software
through an AHB-Lite slave. The ports and registers are specified in the
interface document. These notes give what the chip team must provide around
the block.

Speed grades
------------

The block comes in two speed grades, built from the same RTL. They share the
macro name, outline, pins and pin order, so either grade drops into the same
place on the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Grade
     - ``mc_clk``
     - Sign-off configuration
     - Views kept in ``views/``
   * - DDR5-6400 (release 1.0)
     - 800 MHz
     - ``act_tracker``
     - ``act_tracker.lef``, ``act_tracker_slow.lib``,
       ``act_tracker_fast.lib``
   * - DDR5-7200 (release 1.1)
     - 900 MHz
     - ``act_tracker_7200``
     - ``act_tracker_7200.lef``, ``act_tracker_7200_slow.lib``,
       ``act_tracker_7200_fast.lib``

The grades differ in the ``mc_clk`` port budgets, the bound on the resets,
the SRAM power of the IR-drop analysis and the settings of
``WINDOW_CYCLES`` and ``HOLD_CYCLES``, all given below. In the DDR5-7200
grade software writes ``WINDOW_CYCLES`` = 28,800,000 and, from ECO 1,
``HOLD_CYCLES`` = 320 before it sets ``ENABLE``. Figures measured on a
layout in these notes are those of the DDR5-6400 grade.

Release 1.2
-----------

Release 1.2 is functional ECO 1, applied to the routed layouts of both
grades. It adds one register, ``HOLD_CYCLES`` at offset 0x14, which sets
the hold timer's limit (interface document, registers). Each grade keeps
the pins, the pin order and the outline of its release 1.1 layout, so
either revision drops into the same place on the chip. The ECO's sign-off
configurations are ``act_tracker_eco1`` (DDR5-6400) and
``act_tracker_7200_eco1`` (DDR5-7200).

``HOLD_CYCLES`` resets to the 256 cycles of release 1.1, so software
written for release 1.1 behaves the same on release 1.2. In release 1.1
offset 0x14 is unmapped, and a read or write there ends with ERROR.
Software that sets ``HOLD_CYCLES`` must therefore know the revision or
accept that response, and a read of 0x14 tells the two apart.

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

The pins lie on M4 (west) and M5 (north and south), at the positions that
the LEF in ``views/`` gives. On the west edge, 234 pins from 2 to 126 um
above the south-west corner, the pins of subchannel 0 lie in the lower half
and those of subchannel 1 in the upper half, and each ``actN_victim`` lies
beside its ``actN_valid``. On the south edge the 228 table-port pins lie
between 76 and 156 um from the west edge, between the subchannel-0 macro
pairs. On the north edge the clocks, resets, AHB-Lite and scan pins lie
between 2 and 73 um from the west edge, clear of the keep-out.

The scheduler must stop issuing activates to a subchannel one cycle after it
sees its throttle high, and must issue at most one activate every two cycles
to each subchannel. An activate that breaks either rule is dropped and
flagged as a protocol error. Marked victim activates are the exception to
the first rule, as the scheduler rules below give.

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
  other requests wait the subchannel is throttled. Victims left for
  ``HOLD_CYCLES`` cycles with the throttle high can be released, and a
  victim activate after a release or after a window start is a protocol
  error. ``HOLD_CYCLES`` is 256 to 1,023, 256 after reset, and a fixed 256
  in release 1.1.
* In every cycle in which the throttle allows an ordinary activate, issue a
  waiting table access, an activate that a table read or write of another
  tracker needs, ahead of every own activate, victim activates included.
* Take every offered request at once, with ``trrN_ready`` high in the first
  cycle of ``trrN_valid``. No delay is safe.

The last two rules keep two trackers whose tables lie in each other's
channels moving without a window start. A scheduler that breaks either of
them keeps every count, but both subchannels can stay throttled until a
later window start, in the worst case seen the second one, which is two
whole refresh windows.

Table placement
---------------

The table must lie in the DRAM of another channel. Its reads and writes
need activates in the channel that holds it, and in this channel's own DRAM
those activates would obey the throttle that is waiting for them:

#. Misses and the victims of a taken request wait for table reads.
#. With too few miss entries free, the next request is held, and the held
   request raises the throttle of that subchannel.
#. The table reads need activates in this channel, which the throttled
   scheduler can no longer issue.
#. No read returns, no miss entry is freed, and the throttle falls only
   through the block's blind requests or at the next window start.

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
the chip's trackers always form a loop, so two trackers can hold each
other's tables. The throttle therefore depends only on what drains inside
the channel, and the scheduler rules above keep the loop moving: each
tracker's table accesses are served first whenever the other channel's
throttle falls, and requests are taken at once so that the throttle does
fall. A scheduler that breaks them costs throughput, not counts.

Clocks and resets
-----------------

``mc_clk`` runs at 800 MHz in the DDR5-6400 grade and at 900 MHz in the
DDR5-7200 grade. ``hclk`` runs at 500 MHz, and the two are asynchronous.
Both enter at the north edge. In shift mode both run at 100 MHz. At the slow
corner the DDR5-6400 layout's ``mc_clk`` tree has about 225 ps of
insertion delay to its port registers and at most about 260 ps to any
register or SRAM clock pin, and the ``hclk`` tree about 90 ps. The port
budgets below count from the mean arrival at the port registers, so the
chip's tree need not match the block's insertion delay, only know it.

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
its configuration again from the register file. A register write in the
first hclk cycles after the throttles fall can wait a few states for that
fetch, most when both resets were low and ``mc_rst_n`` was released first.
The interface document gives the bounds under transfers and responses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect
   * - ``mc_rst_n`` alone
     - counts, tables in the cache, queues and requests are lost, the
       throttles are high until the configuration is fetched again and a
       window start has cleared the counts; the registers keep their values
   * - ``hresetn`` alone
     - tracking goes on unchanged, and the register file reads the core's
       configuration back, holding transfers for at most 32 ``hclk``
       cycles, before it serves them
   * - both
     - as ``mc_rst_n`` alone, and the core fetches the register file's
       contents once both are released, so it counts only after software
       has written ``ENABLE`` = 1, which it may do while ``mc_rst_n`` is
       still low

The interface document gives every order of the two resets under resets.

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
   :widths: 36 16 16 16 16

   * - Ports
     - DDR5-6400
     - DDR5-7200
     - Clock
     - Mode
   * - ``act*`` inputs
     - 440 ps
     - 392 ps
     - ``mc_clk``
     - func
   * - ``throttle*`` outputs
     - 560 ps
     - 498 ps
     - ``mc_clk``
     - func
   * - ``trr*``, each way
     - 500 ps
     - 445 ps
     - ``mc_clk``
     - func
   * - ``tbl_*``, each way
     - 625 ps
     - 556 ps
     - ``mc_clk``
     - func
   * - AHB-Lite, each way
     - 1,000 ps
     - 1,000 ps
     - ``hclk``
     - func
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 500 ps
     - 445 ps
     - ``mc_clk``
     - func
   * - ``scan_in[15]``, ``scan_out[15]``
     - 500 ps
     - 500 ps
     - ``hclk``
     - func
   * - ``scan_in``, ``scan_out``
     - 3,000 ps
     - 3,000 ps
     - chain's clock
     - shift

The ``mc_clk`` budgets of the DDR5-7200 grade keep the share of the period
that those of the DDR5-6400 grade have. The resets are asynchronous. Their
paths into the reset synchronisers are bounded to one ``mc_clk`` period,
1.25 ns in the DDR5-6400 grade and 1.111 ns in the DDR5-7200 grade.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the twelve M9 straps of each net,
and the chip's grid must join every one of them. The static IR drop inside
the block is at most 2% of the supply on each rail. The DDR5-6400
sign-off's analysis, fed at the M9 straps, gives about 0.6% on each rail,
4.2 mV at the worst SRAM. This is the block's share, and the chip's grid
adds its own drop above the M9 pins.

The block draws about 43 mW at 800 MHz on the throughput workload at the
typical corner. The eight SRAM macros make 36.5 mW of it. Their figures are
stated, not characterised: 2.0 mW for each ``fakeram_256x128`` and 2.5 mW
for each ``fakeram7_64x256``, as the specification takes them, plus what
their typical Liberty gives. The cells draw the rest, about 6.3 mW, of
which 1.1 mW is leakage. The analysis of the DDR5-7200 grade scales the
SRAM figures with the clock, to 2.25 mW for each ``fakeram_256x128`` and
2.8125 mW for each ``fakeram7_64x256``.

What rests on the SRAMs' typical-only views:

* the timing of every path that starts or ends at an SRAM pin, at SS and at
  FF, which uses the typical view with the corner's derate, so those paths
  are estimates,
* the power and the IR drop above, in which the SRAMs' share is stated, not
  computed,
* the hold margin into the SRAM inputs, which is not known at the corners.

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

The Makefile builds these views from the routed block of each grade, with
``make views`` into ``build/flow/views`` for DDR5-6400 and with ``make views
GRADE=7200`` into ``build/flow_7200/views`` for DDR5-7200. Both grades use
the file names below.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - View
     - File
     - Content
   * - GDS
     - ``act_tracker.gds``
     - the routed layout merged with the kit's standard-cell layouts
   * - LEF
     - ``act_tracker.lef``
     - abstract with pins and obstructions, leaving the keep-out and the
       reserved tracks free
   * - Liberty
     - ``act_tracker_slow.lib``, ``act_tracker_fast.lib``
     - timing models of both clocks at SS 0.63 V 100 C and at FF
   * - Netlist
     - ``act_tracker.v``
     - the routed Verilog netlist without taps and fillers
   * - SPEF
     - ``act_tracker_slow.spef``, ``act_tracker_fast.spef``
     - parasitics of the routed block, from the kit's one extraction rule
       set, so the two files hold the same values
   * - SDC
     - ``act_tracker_func.sdc``, ``act_tracker_shift.sdc``
     - constraints of the two modes, with the port budgets counted from the
       block's own clock tree
   * - SDC
     - ``act_tracker_model.sdc``
     - the functional constraints without the driving cells, from which the
       Liberty models are written

The LEF and both Liberty files are also kept in ``views/`` of the
repository, under the names given under `Speed grades`_. Their first line
names the target that wrote them, and the sign-off holds them equal to the
rebuilt ones. The Liberty libraries of the DDR5-7200 grade are named
``act_tracker_7200_slow`` and ``act_tracker_7200_fast``, and the cell is
``act_tracker`` in both grades.

The GDS holds no layout of the SRAM macros. The kit has only abstracts for
``fakeram_256x128`` and ``fakeram7_64x256``, so the merge keeps each of
the two as an empty cell of that name, and the eight instances are
references to these empty cells. The wires and vias to their pins are in
the GDS, and they end at the pin shapes of the macros' LEF. The chip must
put the real macro layouts in cells of the same names before its DRC and
LVS.

Each Liberty model is written in a session of its own corner, from the
functional constraints without the driving cells, so that the driver of
the chip is counted once. The models carry no derate, so the chip's 5% late
derate applies to their delay arcs. Timed flat with the same constraints
at SS, the DDR5-6400 block's ports read within 6.3 ps of the slow model,
which is never more than 6.3 ps optimistic, and the ``mc_clk`` pin shows 168 to
209 ps of insertion delay in the model against a mean register arrival of
184 ps (``make model-compare`` on the layout of bd92e82). The block's own
sign-off drives every input, the clock ports included, with a
BUFx4_ASAP7_75t_R. That driver delays ``mc_clk`` by about 32 ps, so against
the sign-off's port timing the model reads up to 31 ps better at the
outputs and up to 34 ps worse at the inputs. The chip's own clock driver
takes its place.

The abstract blocks M1 to M7 over the whole block except the keep-out and
a band of 0.096 um around each reserved track on M6 and M7, which leaves
room for a chip wire on the track. M8 and M9 are blocked over the whole
block, keep-out included, because the straps cross it. The supply pins
``VDD`` and ``VSS`` are the twelve M9 straps of each net.

Registers
---------

The register map, the fields, the checks on configuration writes and the
event counters are given in the interface document under registers and
counters. The block takes word accesses in a 256-byte region.

Software
--------

Software sets the block up while ``ENABLE`` is 0 and then writes ``ENABLE``
= 1:

#. ``TABLE_BASE``, the table's byte address bits 39:24 in another channel's
   DRAM,
#. ``THRESHOLDS``,
#. ``WINDOW_CYCLES``, the refresh window in ``mc_clk`` cycles (25,600,000
   for 32 ms at 800 MHz, 28,800,000 for 32 ms at 900 MHz),
#. ``HOLD_CYCLES``, from ECO 1, the hold timer's limit (256 at DDR5-6400,
   320 at DDR5-7200),
#. ``CTRL.ENABLE`` = 1, which starts the first window.

In the DDR5-7200 grade the write of ``WINDOW_CYCLES`` must not be left out.
Its reset value of 25,600,000 is 28.4 ms at 900 MHz, so one 32 ms refresh
interval could span three windows, while the threshold rule below allows
for two. Software must write 28,800,000 before it sets ``ENABLE``.

From ECO 1 software also writes ``HOLD_CYCLES`` = 320 in the DDR5-7200
grade before it sets ``ENABLE``. At 150 ns of table latency a victim's read
and the longest fill wait take 270 cycles there, so the reset value of 256
would let a normal victim read spend one of the block's four blind actions
of a window. In general ``HOLD_CYCLES`` must be at least the table's read
latency in ``mc_clk`` cycles plus 135, and never below 256. A write outside
256 to 1,023 ends with ERROR and changes nothing.

Counting begins when the window start that ``ENABLE`` begins has cleared
the block's counts, about 270 ``mc_clk`` cycles after the write takes
effect, and every later rise of ``ENABLE`` does the same. The throttles are
high meanwhile, and activates are not counted.

Thresholds, table base, window length and hold limit written while tracking
runs take effect at the next window start. To move the table, software
writes ``ENABLE`` = 0, the new ``TABLE_BASE`` and ``ENABLE`` = 1. The old
table can still receive write-backs until the window start that this begins
has ended, and a write already offered at the table port then still goes to
it, so the old region must stay mapped until that write has left.

``ROW_THRESHOLD`` must be at most half the DRAM's flip threshold, less 16.
Counts restart at every window start, and a window start is not aligned with
the DRAM's own refresh, so an aggressor's activates can be split across two
windows. The 16 covers the activates that a row gains while its count is
fetched from the table, which the block caps at 7 whatever the table's
latency, the victim refreshes that the block lets through late or uncounted
while its queue is at its low mark or the table side is slow, and a victim
refresh that falls into a window start. For a flip threshold of 1,000
activates, ``ROW_THRESHOLD`` must be 484 or less.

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
queues, and when the activates of a subchannel favour one of its two cache
macros, which a single row hammered at tRC between hits to rows
of that macro can cause.
