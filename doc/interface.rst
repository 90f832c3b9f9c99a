act_tracker interface
=====================

``act_tracker`` counts the row activates of one DDR5 channel and asks each of
the channel's two subchannel schedulers for a targeted refresh before a row
is activated often enough to disturb its neighbours. It sees every activate
of both subchannels, returns a throttle to each scheduler, sends refresh
requests, keeps its per-row counts in a table in DRAM through a table port,
and is configured through an AHB-Lite slave. This document gives everything
that can be seen at those ports and registers. The internal design is in the
specification.

Everything except the register slave runs on ``mc_clk``, at 800 MHz
(1.25 ns) in the DDR5-6400 grade and at 900 MHz (1.111 ns) in the DDR5-7200
grade. The register slave runs on ``hclk`` (500 MHz, 2.0 ns) in both. The
two clocks are asynchronous. Cycle numbers in this document count
``mc_clk`` cycles unless ``hclk`` is named. A signal "in cycle c" is its
value between the rising edges that start and end cycle c, and an input is
sampled at the edge that ends the cycle.

Ports
-----

N stands for the subchannel, 0 or 1. Every port is a scalar or a packed
vector, and bit 0 is the least significant.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 10 53

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``mc_clk``
     - in
     - 1
     -
     - Tracker clock
   * - ``hclk``
     - in
     - 1
     -
     - Register slave clock
   * - ``mc_rst_n``
     - in
     - 1
     - async
     - Reset of the ``mc_clk`` domain, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - Reset of the register slave, active low
   * - ``actN_valid``
     - in
     - 1
     - mc_clk
     - An activate is issued to subchannel N in this cycle
   * - ``actN_bank``
     - in
     - 6
     - mc_clk
     - Rank and bank of the activate
   * - ``actN_row``
     - in
     - 16
     - mc_clk
     - Row of the activate
   * - ``actN_victim``
     - in
     - 1
     - mc_clk
     - The activate refreshes an owed victim of the last taken request
   * - ``throttleN``
     - out
     - 1
     - mc_clk
     - Subchannel N must stop issuing activates
   * - ``trrN_valid``
     - out
     - 1
     - mc_clk
     - A refresh request is offered
   * - ``trrN_ready``
     - in
     - 1
     - mc_clk
     - The scheduler takes the request
   * - ``trrN_bank``
     - out
     - 6
     - mc_clk
     - Bank of the aggressor row
   * - ``trrN_row``
     - out
     - 16
     - mc_clk
     - Aggressor row
   * - ``trrN_victim``
     - out
     - 64
     - mc_clk
     - Four victim rows
   * - ``trrN_victim_valid``
     - out
     - 4
     - mc_clk
     - One bit per victim row that exists
   * - ``tbl_rd_valid``
     - out
     - 1
     - mc_clk
     - A table read is offered
   * - ``tbl_rd_ready``
     - in
     - 1
     - mc_clk
     - The table side takes the read
   * - ``tbl_rd_addr``
     - out
     - 37
     - mc_clk
     - Address of a 64-bit table word
   * - ``tbl_rd_tag``
     - out
     - 6
     - mc_clk
     - Tag returned with the response
   * - ``tbl_rsp_valid``
     - in
     - 1
     - mc_clk
     - A read response is offered
   * - ``tbl_rsp_ready``
     - out
     - 1
     - mc_clk
     - The tracker takes the response
   * - ``tbl_rsp_data``
     - in
     - 64
     - mc_clk
     - The table word that was read
   * - ``tbl_rsp_tag``
     - in
     - 6
     - mc_clk
     - Tag of the read that this response answers
   * - ``tbl_wr_valid``
     - out
     - 1
     - mc_clk
     - A table write is offered
   * - ``tbl_wr_ready``
     - in
     - 1
     - mc_clk
     - The table side takes the write
   * - ``tbl_wr_addr``
     - out
     - 37
     - mc_clk
     - Address of a 64-bit table word
   * - ``tbl_wr_data``
     - out
     - 64
     - mc_clk
     - Write data
   * - ``tbl_wr_strb``
     - out
     - 8
     - mc_clk
     - Byte strobes of the write
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hready``, ``hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``
     - in
     -
     - hclk
     - Ignored
   * - ``hrdata``
     - out
     - 32
     - hclk
     - Read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - Transfer done
   * - ``hresp``
     - out
     - 1
     - hclk
     - ERROR response (1) or OKAY (0)
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs, bit k feeds chain k
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, bit k ends chain k

Every output comes straight from a flop. Every input goes to a register
before any deep logic. In functional mode ``scan_en`` and ``test_mode`` must
be 0. The scan chains are described under `Test ports`_.

Activates
---------

The scheduler of subchannel N presents an activate by driving
``actN_valid`` high for one cycle with ``actN_bank`` and ``actN_row``, and
with ``actN_victim`` high when the activate refreshes a victim row of the
request that it took last at ``trrN`` (a marked activate). Bank, row and
victim are don't-care while ``actN_valid`` is low. A subchannel issues at
most one activate every two cycles, and it stops issuing ordinary
activates when it sees its throttle. Marked activates may be issued
whatever the throttle.

After a request is taken while tracking is enabled, its victims whose
``trrN_victim_valid`` bit is set are owed, from the cycle after the take.
The scheduler must activate every owed victim once, marked, in the bank
``trrN_bank``, and it may interleave its own activates. An owed victim stops
being owed when a marked activate that is not a protocol error matches it,
when it is released (see
`Refresh requests`_), at the end of cycle B+10 of every window start (see
`Window and configuration`_), and in every cycle with tracking disabled.

An ordinary activate sampled at the end of cycle c is a protocol error when
either holds:

* ``throttleN`` was high in both cycles c-1 and c-2,
* ``actN_valid`` was also high in cycle c-1, whether or not that earlier
  activate was itself an error.

The rule lets the scheduler react to the throttle one cycle late. If
``throttleN`` rises at the start of cycle t, activates in cycles t and t+1
are legal and an activate in cycle t+2 is an error. After ``throttleN``
falls at the start of cycle t, the first legal activate is in cycle t+1.

A marked activate sampled at the end of cycle c is a protocol error when
``actN_valid`` was also high in cycle c-1, or when its bank and row match no
victim that is owed in cycle c.

A protocol error is dropped whole. It changes no table count, queues no
request and ends no owed victim. It adds one to the subchannel's
protocol-error counter and sets ``STATUS.PROTOCOL_ERROR``. Every other
activate sampled while tracking is enabled is tracked, with two exceptions.
A marked activate sampled at the end of cycles B to B+268 of a window start
is ignored. It is never a protocol error, whether it matches no owed victim
or follows an activate in the cycle before, and it ends the owed victim that
it matches in either case. Tracking is disabled while ``CTRL.ENABLE`` = 0,
before the core has fetched its configuration after reset, and after every
rise of ``ENABLE`` until the window start that it begins has cleared the
counts (see `Window and configuration`_). While tracking is disabled every
activate is ignored. It is not tracked, not counted and never a protocol
error.

Throttle
--------

``throttleN`` is high in these cases:

* from the first ``mc_clk`` rising edge at which ``mc_rst_n`` is low,
  through the reset and through the configuration fetch that follows it,
* during each window-start sequence, on both subchannels,
* while tracking is enabled, in the cycle after every cycle that ends with
  R + V - 1 = 6 or fewer free mitigation-queue entries beyond those reserved
  for victims, or in which the head of the queue is held (see `Refresh
  requests`_),
* while tracking is enabled, when the fills of one cache macro of
  subchannel N have been passed over in W read slots since that macro last
  had no fill ready, and until it has none ready.

While tracking is disabled the throttle is low except during reset, the
configuration fetch and a window-start sequence that is still running.

R = 3 is the number of ordinary activates that can still take a queue entry
after the throttle flop rises, and V = 4 the number of victims of a request.
The free entries and the reservation are counted after the cycle's queued
requests, take, victim updates and release. Miss entries and write-queue
space never raise the throttle. W bounds the wait of a fill, and the
specification gives its value and the exact cycles under starved fills.
Every tracked activate is counted, except victim activates of blind
requests given below, and every request that the counting rules call for is
sent, whatever ``trrN_ready`` and ``tbl_wr_ready`` do.

Counting
--------

Rows are counted in two levels. A group is 512 rows of one bank, selected by
``{bank, row[15:9]}``. Each subchannel keeps an 8-bit count per group and a
cache of 10-bit counts for rows of split groups, backed by the table in
DRAM. All counts restart at each window start. G is the applied
``GROUP_THRESHOLD`` and T the applied ``ROW_THRESHOLD``.

A tracked activate is handled as follows. F is the number of free miss
entries at the start of the activate's update stage and K the number of
marked activates in flight then. An activate is in flight from the cycle
after it is sampled through its update stage, cycle I+3 of the pipeline in
the specification. A reserved victim is a marked activate of a request that
was offered normally, and an unreserved victim one of a request offered
without a reservation or blind, a blind victim the latter (see `Refresh
requests`_). Room means more than R + V - 1 = 6 free mitigation-queue
entries beyond the reservation at the start of the cycle.

#. Group count c, not split (c < 255). The new count is min(c+1, 254). If
   it is at least G the group becomes split (code 255) and this activate
   places its row in the row cache at count G without a table read (a fresh
   split). Otherwise the group count becomes the new count. A fresh split
   whose way choice is a dirty way, with the write queue full, places no
   way.
#. Split group, row in the cache (a hit). The new count is
   min(r+1, 1023). If it is at least T a refresh request is queued and the
   count becomes 0. An unreserved victim queues the request only with room.
   Without room it takes a miss entry when F > 0, as a miss does, and the
   way becomes invalid. The entry reads the row's table entry, and its fill
   queues a refresh request whatever the count. With F = 0 it writes the new
   count and so defers the request. Otherwise the count becomes the new
   count.
#. Split group, row not in the cache, no miss entry for the row (a miss).
   An ordinary activate takes a miss entry with pending count 1 when
   F - K > 4, and otherwise queues a refresh request for its own row (a
   fallback request) and places nothing. A reserved victim always takes an
   entry. An unreserved victim takes one when F > 0 and is not counted
   otherwise. The entry reads the row's table entry.
#. Split group, row not in the cache, with a miss entry (a join). The entry's
   pending count increases by one up to 1 + J = 8. A join that finds it at 8
   queues a fallback request for the row and sets the pending count to 0
   instead. An unreserved victim does so only with room. Without room it
   leaves the pending count at 8 and marks the entry, whose fill then queues
   a refresh request whatever the count.

Every request of a hit, miss or join of an ordinary activate is queued at
once, and so is every request of a reserved victim, in its reserved entry.

When the read returns, the fill computes a base. The base is G when the
entry's window field differs from the current window number mod 64, and
max(stored count, G) when it is equal. The fill's count is
min(1023, base + pending). The fill may need a write-queue entry for a dirty
way that it evicts and a queue entry for its request. An activate in the
same cycle on the other cache macro counts when it is a hit or a miss, a
join included (for the mitigation queue) or a fresh split with a dirty victim (for the
write queue).

Room for a fill means room, or room and one more entry with such an
activate. Once ``throttleN`` has been high for three cycles, a fill also has
room while the free mitigation-queue entries exceed the reservation plus
the activates in flight, plus V - 1 while a normally offered request waits
at ``trrN``. A fill that waits holds its count, and activates
to its row keep joining its pending count. It waits for the write port when
its count is at least T and its dirty way found the write queue full, and
for queue room otherwise. It tries again in the cycle after one in which the
mitigation queue has room and one more, and for a fill that waits for the
write port the write queue has two free entries as well. A cycle in which
the room of a settled throttle holds ends the wait, for a fill that waits
for the write port only with a free write-queue entry, and the fill tries
again from the second cycle after it. A fill that waits is not ready for
its macro's pass count.

* A dirty way goes to the write queue when it has a free entry, or two with
  such an activate. Otherwise a fill with a count below T queues a refresh
  request for the evicted row in place of the write when there is room, and
  waits without it. A fill with a count of at least T waits.
* If the count is at least T, the fill queues a refresh request and writes
  0 when there is room. Otherwise it waits. A fill never writes a count at
  or above T.

Fills go in turn. Each subchannel keeps a fill pointer, and a ready fill
issues after at most ``MISS_ENTRIES`` - 1 other fills, those of the entries
between the pointer and its own, each at most once. Only the fill next in
turn goes, so a read slot whose activate takes its cache macro carries no
fill. Its wait counts from the last cycle in which it became ready. The
specification derives the wait.

Only the hit of a blind victim without room and with F = 0 writes a count
at or above T, and so defers the request. The next activate of the row that hits it queues
the request as in rule 2. If the way is evicted first, the row's next fill
reaches T at once and queues the request or waits.

Every activate to a row that arrives while the row's fill is outstanding is
counted in that fill. An activate that arrives after the fill has been
written sees the filled count. So a request for a row can come after more
than T activates, by the activates that joined the fill or met a deferred
request, by the uncounted victims of blind requests, and by the joins of
unreserved victims to a marked entry. The specification gives this margin.

A row of a group that has split before its first fill in the window starts
at G. A row whose count was reset by a request and later evicted also reads
back as G. Counts can therefore only be too high, never too low.

When a cache way is evicted and is dirty, the tracker writes
``{window number mod 64, count}`` to the row's table entry. The window
number is the one current when the eviction happens. A way placed by a
fresh split stays clean until its first hit, so evicting it before then
writes nothing.

Refresh requests
----------------

Each subchannel queues its requests in a 12-entry queue, which counts the
request offered at ``trrN``, and offers them in the order they were queued.
Two requests queued in one cycle come from the two cache macros, and the one
of macro 0 (``row[0] XOR row[1]`` = 0) goes first. ``trrN_valid`` stays high
with a stable payload until ``trrN_ready`` is high at a rising edge. A
request is taken at every rising edge at which both are high. A row can have
more than one request in the queue. The payload of a taken request stays on
the ports until the next request is offered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - ``trrN_bank``
     - Bank of the aggressor row
   * - ``trrN_row``
     - Aggressor row
   * - ``trrN_victim[15:0]``
     - row - 2
   * - ``trrN_victim[31:16]``
     - row - 1
   * - ``trrN_victim[47:32]``
     - row + 1
   * - ``trrN_victim[63:48]``
     - row + 2
   * - ``trrN_victim_valid[i]``
     - 1 when victim i lies in 0 to 65535. Otherwise 0, and the victim
       field is 0

Offering
^^^^^^^^

The request at the head of the queue is loaded into the port register, and
``trrN_valid`` rises in the next cycle, at the end of a cycle in which the
register is empty or taken and either tracking is disabled or all of these
hold:

#. no victim is owed and no request is taken in the cycle,
#. F - K >= 4, with the free miss entries F at the start of the cycle and
   the marked activates K in flight in it,
#. the free queue entries at the start of the cycle, less one for each
   activate in flight in it, are at least V - 1 = 3, or ``throttleN`` has
   been high in the cycle and the two before it.

A request offered with the third condition met by the free entries is
offered normally. At its take it reserves one queue entry for each owed
victim, which a reserved victim keeps until its update stage and which is
given back there unless the victim raises a request. Such offers are always
backed, so every victim of a normally offered request is counted and every
request it raises is queued. A request offered through the throttle alone is
offered without a reservation. Its victims are unreserved and counted, and
a request that one raises without room waits in a miss entry until its fill
(see `Counting`_).

The head is held in a cycle in which the queue holds a request behind an
empty or taken register and the conditions fail. A hold timer counts the
cycles in which the head is held and ``throttleN`` is high, and clears in
every other cycle. In a cycle in which both are high and the timer stands at
or above the applied HOLD_CYCLES (256 after reset), the subchannel acts,
unless its budget of B = 4 actions per window is spent. With victims owed it
releases them, and they stop being owed. Without, and with no request taken
in that cycle, it loads the head blind, with no reservation. Either action
clears the timer and uses one of B. The budget is renewed at the end of
cycle B+10 of every window start. A marked activate of a released victim is
a protocol error.

HOLD_CYCLES is present from ECO 1 (release 1.2). In release 1.1 the limit
is a fixed 256 cycles, which gives the same behaviour as HOLD_CYCLES at its
reset value.

A taken request's victims must be activated, or released, before the next
request is offered, so ``trrN_valid`` is low from the take until at least
the cycle after the one in which the last owed victim ends.

On an uncontended hit (empty queue, no victim owed, at least four miss
entries free beyond the marked activates in flight, ``trrN_ready`` high)
that reaches T, ``trrN_valid`` is high at the latest in cycle c+8, where c
is the cycle in which ``actN_valid`` was high. This is a bound with one
cycle of margin over the pipeline given in the specification.

Table port
----------

The table port is shared by both subchannels. It arbitrates round robin
between them, separately for reads and for writes, so two subchannels that
both have reads or writes waiting alternate. All three channels use valid
and ready, and a transfer takes place at every rising edge at which both are
high. An offered read or write keeps its payload stable until it is taken.
After a read or a write has been taken, its valid is low for at least one
cycle, so the port offers at most one read and one write every two cycles.

Addresses, tags and lanes
^^^^^^^^^^^^^^^^^^^^^^^^^

The table holds one 16-bit entry per row of both subchannels. Four entries
share a 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Encoding
   * - ``tbl_rd_addr``, ``tbl_wr_addr``
     - ``{TABLE_BASE[15:0], subchannel, bank[5:0], row[15:2]}``, a 64-bit
       word address (byte address bits 39:3)
   * - ``tbl_rd_tag``, ``tbl_rsp_tag``
     - ``{subchannel, entry[4:0]}``, entry below ``MISS_ENTRIES`` (32), so
       tags 0 to 31 belong to subchannel 0 and 32 to 63 to subchannel 1
   * - lane
     - ``row[1:0]``, the entry lies in data bits 16*lane+15 to 16*lane
   * - entry
     - bits 15:10 window number mod 64, bits 9:0 count
   * - ``tbl_wr_data``
     - the entry in its lane, every other bit 0
   * - ``tbl_wr_strb``
     - the two bytes of the lane set (lane 0 gives ``8'b0000_0011``, lane 3
       gives ``8'b1100_0000``)

Each address is formed with the ``TABLE_BASE`` applied at the time the table
port loads the transfer into its output register, one cycle before it is
first offered. A write queued before a window start that changes
``TABLE_BASE`` and loaded after it therefore goes to the new table.

Reads and responses
^^^^^^^^^^^^^^^^^^^

A read asks for one word. A tag is not reused until the response to its
read has been taken, so each subchannel has at most ``MISS_ENTRIES`` reads
outstanding. Each subchannel offers its reads in miss-entry order, lowest
entry first. A read that the subchannel has selected stays selected until
the table port takes it, even if an entry of lower index asks for a read
meanwhile. A read of a row with a write queued in the tracker is not
selected until the far side has taken that write, and it also holds back
the later reads of its subchannel. ``tbl_rsp_ready`` is high whenever
the ``mc_clk`` domain is out of reset, and the tracker takes every response.
Responses may return in any order and after any latency. The tag selects
the subchannel and the miss entry, and the fill uses only the row's lane of
``tbl_rsp_data``. The table side must answer every read exactly once and
must never send a response whose tag has no read outstanding.

Writes
^^^^^^

A write carries one entry and has no response. Each subchannel queues up to
8 writes, and one more can wait in the port's output register. The writes of
each subchannel leave in the order in which their evictions happened, and of
two evictions in one cycle the one of cache macro 0 goes first.

Ordering contract
^^^^^^^^^^^^^^^^^

The integrator guarantees:

* reads and writes to one address complete in the order in which the port
  took them, so a read taken after a write to its address returns the
  written bytes,
* the bytes that a write's strobes do not select are left unchanged,
* every read is answered, after any latency,
* the table lies in the DRAM of another channel.

The tracker guarantees in turn that it offers a read for a row only when no
write to that row's entry waits anywhere inside it (in either write queue or
in the table port's output register). Together these make a fill always see
the row's last written entry.

Throughput
----------

Each subchannel takes one activate every two cycles without throttling
when all of these hold, away from window starts:

* at most one in eight activates to split groups misses, with the misses
  spread evenly,
* the table read latency is at most 120 cycles,
* the cache macro of each activate (``row[0] XOR row[1]``) is either macro
  with equal chance, independent of the others,
* ``trrN_ready``, ``tbl_rd_ready`` and ``tbl_wr_ready`` are held high,
* no row reaches T.

Traffic that favours one cache macro can be throttled by the pass counters,
with nothing lost. In that workload each subchannel offers at most one table read and one
table write every 16 cycles. The specification derives these figures, which
hold for ``MISS_ENTRIES`` = 32 and for any value from 16 up. In the
DDR5-7200 grade a table round trip of 150 ns is 135 cycles, and the figures
hold there for any value from 16 up, apart from a few throttle cycles of
the pass counters (at most 9 in a workload run of about 20,000 cycles).

Refresh requests cost throughput. While a request waits behind a taken one,
the head is held and the subchannel is throttled until the taken request's
victims have been activated, so a scheduler that refreshes the victims of a
request back to back loses the fewest cycles.

The tables of the chip's trackers lie in each other's channels, so a
tracker's table reads and writes need activates from schedulers that other
trackers throttle. An activate that a table read or write of another tracker
needs is called a table access here. Two trackers with each other's tables
make progress without a window start only when the scheduler of every
subchannel N follows two rules:

* In every cycle in which ``throttleN`` allows an ordinary activate, a
  waiting table access is issued ahead of every own activate of the
  subchannel, marked victim activates included.
* Every offered request is taken at once, that is, ``trrN_ready`` is high in
  the first cycle in which ``trrN_valid`` is high. No later take is safe,
  because a delay of one cycle was enough to stall two trackers.

A scheduler that breaks either rule loses no count and causes no protocol
error, but it costs throughput. Both subchannels can then stay throttled
until window starts have let their held requests through, B at each start.
The stalls seen ended at the first or the second window start after they
formed, which at the specification's window is up to two whole refresh
windows of throttle. Rows pre-charged
to T - 1 along a bank, whose victims raise requests faster than the queue
drains, can hold the head in the same way. Once ``throttleN`` has been high
for three cycles the head no longer waits for queue room, and the requests
that find none wait in miss entries, so such a walk holds the head only
when the queue is full and held requests keep more than ``MISS_ENTRIES`` - 4
miss entries, about ``MISS_ENTRIES`` + 9 requests at once. Such a walk along a bank is not
bounded by a window start. Each start lets B requests through and their
victims refill the queue, so the walk can outlast window starts when victim
activates alone bring rows to T, as seen at ``GROUP_THRESHOLD`` 1 and
``ROW_THRESHOLD`` 3. No count is lost.

Window and configuration
------------------------

The window timer counts ``mc_clk`` cycles while ``ENABLE`` is 1. A
window start begins in a cycle B, when the timer reaches ``WINDOW_CYCLES``
and when ``ENABLE`` rises, which includes the configuration fetch after
``mc_rst_n`` with ``ENABLE`` = 1. For a rise of ``ENABLE``, B is the first
cycle in which the new value is in effect (see below). The timer restarts in
cycle B, so while ``ENABLE`` stays 1 window starts begin exactly
``WINDOW_CYCLES`` cycles apart. The ``WINDOW_CYCLES`` applied at a window
start is the length of the window that it opens.

Both throttles and STATUS.CLEARING are high from cycle B+1. Unless the
throttles were high already, activates sampled at the end of cycles B to
B+2 are therefore legal. What happens to them depends on the cause of the
start:

* At a start from the timer they are tracked in the ending window, whose
  counts the window start then clears. Later activates during the window
  start are protocol errors.
* At a start caused by a rise of ``ENABLE``, the fetch after ``mc_rst_n``
  included, tracking begins only when the start has cleared the counts.
  Activates sampled at the end of cycles B to B+268 are ignored. CLEARING
  is low from cycle B+269 and the throttles from cycle B+270, so activates
  sampled at the end of B+269 and B+270 are protocol errors. The first
  activate that can be tracked is sampled at the end of cycle B+271.

A window start raises both throttles, waits until both subchannels have
drained their pipelines, clears every group count and empties the row
caches, retires every outstanding miss entry, clears the event counters,
applies the pending configuration, adds one to the window number and
releases the throttles. Queued refresh requests and queued table writes
survive it. When the reserve does not hold them, the throttles stay high for
at most 300 cycles. This is a bound with margin over the fixed length of the
sequence in the specification. The window number is 6 bits, 0 after
``mc_rst_n``, so the first window start after a reset makes it 1.

The owed victims end and the budget of the hold timer is renewed at the end
of cycle B+10, so a request taken later in the sequence owes its victims
normally. Marked activates sampled at the end of cycles B to B+268 are
ignored, and each still ends the owed victim that it matches.

A miss entry retired at a window start matches no row and takes no pending
count. It issues no new read. The one read that its slice had already
selected is still offered, and its response is taken and dropped, which
frees the entry. Writes queued before the window start leave ahead of every
write of the new window and carry the old window number.

``ENABLE`` takes effect no later than the tenth rising ``mc_clk`` edge after
the ``hclk`` edge that completes the write. An activate sampled at that edge
or later sees the new value, and the cycle that ends at the first such edge
is cycle B above. This is a bound with margin. At the nominal clock periods
the design as built takes effect at the seventh or eighth edge. When
``ENABLE`` falls, tracking stops at once. Activates already taken complete,
and so do their fills, requests and writes. Writing the value that
``ENABLE`` already has changes nothing.

``GROUP_THRESHOLD``, ``ROW_THRESHOLD``, ``TABLE_BASE``, ``WINDOW_CYCLES``
and ``HOLD_CYCLES`` take effect together at a window start. A value written
before a window start begins applies at it. A value written during a window
start applies at that start or at the next one.

Registers
---------

The register slave is AHB-Lite, 32 bits wide, on ``hclk``. It takes word
accesses only. ``haddr[31:8]`` is ignored and the offset is ``haddr[7:0]``.
Writes to CTRL, THRESHOLDS, WINDOW_CYCLES, TABLE_BASE and HOLD_CYCLES are
configuration writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Offset
     - Register
     - Access
     - Fields (reset value)
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE (0)
   * - 0x04
     - STATUS
     - RO, W1C
     - [0] CLEARING, [13:8] WINDOW, [16] PROTOCOL_ERROR (0)
   * - 0x08
     - THRESHOLDS
     - RW
     - [7:0] GROUP_THRESHOLD (64), [25:16] ROW_THRESHOLD (256)
   * - 0x0C
     - WINDOW_CYCLES
     - RW
     - [31:0] window length in ``mc_clk`` cycles (25,600,000, which is
       32 ms at 800 MHz). The DDR5-7200 grade requires 28,800,000 (32 ms at
       900 MHz), written before ENABLE is set, because the reset value is
       only 28.4 ms there.
   * - 0x10
     - TABLE_BASE
     - RW
     - [15:0] table byte address bits 39:24 (0)
   * - 0x14
     - HOLD_CYCLES
     - RW
     - [9:0] hold timer limit in ``mc_clk`` cycles, 256 to 1,023 (256).
       Present from ECO 1 (release 1.2). The DDR5-7200 grade with 150 ns of
       table latency requires 320, written before ENABLE is set.
   * - 0x40 + 4k
     - subchannel 0 counter k
     - RO
     - [31:0] counter k of subchannel 0, k = 0 to 7 (0)
   * - 0x60 + 4k
     - subchannel 1 counter k
     - RO
     - [31:0] counter k of subchannel 1 (0)

Bits not listed read 0 and ignore writes. Offsets not listed are
unmapped. In release 1.1, which has no HOLD_CYCLES, offset 0x14 is unmapped.

STATUS.CLEARING reads 1 while the ``mc_clk`` domain is in reset, fetching
its configuration or in a window-start sequence. In a window start it rises
with the throttles and falls one cycle before them.
STATUS.WINDOW is the current window number, and it increases at the edge at
which CLEARING falls. STATUS.PROTOCOL_ERROR is set by every protocol error
of either subchannel and stays set until a STATUS write with bit 16 = 1 or
``mc_rst_n`` clears it. ``hresetn`` leaves it unchanged. A write to STATUS
changes nothing else.

While the core is ready, a STATUS read whose address phase is sampled
8 ``hclk`` cycles or more after the ``mc_clk`` edge that sampled an
erroneous activate reads PROTOCOL_ERROR as 1. The clear takes effect when
the core takes the STATUS write, in the same way as ``ENABLE``. An error
sampled before the clearing write completes is cleared, and one sampled
8 ``hclk`` cycles or more after it completes leaves the bit set. An error in
between may do either. A STATUS read that follows the clearing write sees
the clear, unless a later error has set the bit again. These are bounds with
margin. The design as built needs no delay for the read.

Transfers and responses
^^^^^^^^^^^^^^^^^^^^^^^

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at
a rising ``hclk`` edge. IDLE and BUSY transfers, and cycles without
``hsel``, get a zero-wait OKAY. The ERROR response takes two cycles with
``hresp`` high, the first with ``hreadyout`` low and the second with
``hreadyout`` high. ``hrdata`` is valid in the last cycle of an OKAY read.

.. list-table::
   :header-rows: 1
   :widths: 42 20 12 26

   * - Transfer
     - Wait states
     - Response
     - Effect
   * - ``hsize`` not ``3'b010``, ``haddr[1:0]`` not 0, unmapped offset, or
       a write to a counter
     - 0
     - ERROR
     - none
   * - Read of CTRL, THRESHOLDS, WINDOW_CYCLES, TABLE_BASE, HOLD_CYCLES
     - 0
     - OKAY
     - returns the last value written
   * - Write to CTRL or TABLE_BASE
     - 0, or the wait for an earlier send
     - OKAY
     - register written
   * - Legal write to THRESHOLDS, WINDOW_CYCLES or HOLD_CYCLES
     - 1, plus the wait for an earlier send
     - OKAY
     - register written
   * - THRESHOLDS write with GROUP_THRESHOLD outside 1 to 254 or
       ROW_THRESHOLD not above GROUP_THRESHOLD, WINDOW_CYCLES write below
       1,024, or HOLD_CYCLES write outside 256 to 1,023 (any of bits 31:10
       set included)
     - 1, plus the wait for an earlier send
     - ERROR
     - none
   * - Write to STATUS
     - 0, or the wait for an earlier send
     - OKAY
     - bit 16 = 1 clears PROTOCOL_ERROR
   * - Read of STATUS or a counter, core ready
     - at most 20
     - OKAY
     - snapshot
   * - Read of STATUS, core not ready
     - 0
     - OKAY
     - reads CLEARING = 1, every other bit 0
   * - Read of a counter, core not ready
     - 0
     - ERROR
     - none
   * - Any transfer while the register file waits for its read-back after
       ``hresetn``, with the ``mc_clk`` domain out of reset
     - until the read-back ends
     - as above
     - as above

The core is ready when the ``mc_clk`` domain is out of reset, has fetched
its configuration and is not in a window-start sequence. The register slave
sees this through a synchroniser, so a read near such a change can go
either way. A STATUS or counter read that is waiting when the core stops
being ready ends at once, as for a core that is not ready.

Configuration writes and STATUS writes are passed to the ``mc_clk`` side
with one handshake, and each is sent as a copy of the whole register file.
Such a write that arrives before the previous send has been taken is held
with wait states until it has been, for at most 12 ``hclk`` cycles. A STATUS
write with bit 16 = 0 waits in the same way and has no effect. The handshake
runs on through a reset of ``mc_clk``, so the same bound holds then. A
configuration written while the ``mc_clk`` domain is in reset or fetching is
kept in the register file and reaches the core with the fetch. Reads of
CTRL, THRESHOLDS, WINDOW_CYCLES, TABLE_BASE and HOLD_CYCLES never wait for
the handshake.

The fetch after a reset of ``mc_clk`` is also a send, and the throttles can
fall before its acknowledge has reached the register file. A configuration
or STATUS write whose address phase is sampled at the first rising ``hclk``
edge after the throttles fall can therefore wait up to 2 states for it, and
one sampled at the second edge up to 1 state. From the third edge on, a
write waits only for an earlier write. ENABLE written after the fall takes
effect within the bound given under `Window and configuration`_.

When both resets are low and ``mc_rst_n`` is released first, the register
file sends the result of its read-back, and the core, which has asked for
its fetch before that send arrives, is sent the same contents a second time.
The second send can come after the throttles fall. A configuration or STATUS
write sampled at one of the first nine rising ``hclk`` edges after the fall
can then wait up to 9 states for it, within the 12-cycle bound above, and
ENABLE written there still takes effect within the tenth-edge bound.

A STATUS or counter read first waits until every earlier configuration or
STATUS write has been taken, and then for the snapshot. The snapshot returns
the value that the register had at one ``mc_clk`` edge between the start of
the read's address phase and the end of its data phase.

The wait-state figures in this section are bounds with margin. At the
nominal clock periods the design as built takes 7 wait states for a STATUS
or counter read, about 12 for one that directly follows a configuration
write, and about 6 for a configuration write that directly follows another.
After a reset of ``mc_clk`` alone, or of both with ``hresetn`` released
first, a write waits 1 state at the first edge after the throttles fall in
about half of the clock phases and at no later edge. With ``mc_rst_n``
released first it waits up to 6 states at the first edge and none from the
seventh.

Counters
^^^^^^^^

Each subchannel has eight 32-bit counters that saturate at 0xFFFF_FFFF.
They clear at ``mc_rst_n`` and in every window-start sequence. They go on
counting while tracking is disabled, when only write-backs, requests and
throttle cycles can still occur.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - k
     - Counter
     - Adds one for each
   * - 0
     - activates
     - tracked activate, marked or not
   * - 1
     - splits
     - fresh split
   * - 2
     - hits
     - tracked activate to a split group that found its row in the cache,
       including through forwarding
   * - 3
     - misses
     - tracked activate to a split group that did not find its row in the
       cache, whether it took or joined a miss entry, fell back to a refresh
       request or, as a blind victim, was not counted
   * - 4
     - write-backs
     - table write of this subchannel accepted by the table port, in the
       cycle before it is first offered at ``tbl_wr``
   * - 5
     - refresh requests
     - request taken at ``trrN``, fallback requests and requests that
       replace a write-back included
   * - 6
     - throttle cycles
     - ``mc_clk`` cycle with ``throttleN`` high
   * - 7
     - protocol errors
     - protocol error, marked activates that match no owed victim included

A write-back replaced by a request is not a table write and does not count
in counter 4. Counter 0 equals the group-only activates plus counters 1, 2 and 3.

The counters clear at one edge near the end of each window-start sequence.
Let F be the cycle in which the throttles fall at the end of the sequence,
or would fall if the reserve did not hold them. The new window counts
throttle cycles from cycle F-2, so counter 6 starts at 2. It counts
activates and protocol errors sampled at the end of cycle F-3 or later,
requests taken at the end of cycle F-3 or later, and writes first offered at
``tbl_wr`` in cycle F-2 or later. Earlier events of the sequence are lost
with the clear, but every protocol error sets STATUS.PROTOCOL_ERROR. After
``mc_rst_n`` counter 6 also holds the cycles of the configuration fetch.

Resets
------

Both resets are asserted asynchronously and released through a
synchroniser in their own domain. Each must stay low for at least four
cycles of its own clock with the clock running. A domain leaves reset at the
second rising edge of its own clock after its reset pin rises. The
``mc_clk`` ports take no transfer before the third edge. The AHB port takes
every transfer whose address phase is sampled at the first rising edge
after ``hresetn`` rises or later, and holds it with wait states until the
register file can serve it. The bus must be IDLE while ``hresetn`` is low,
as AHB-Lite requires. With ``test_mode`` = 1 the synchronisers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome at the ports
   * - ``mc_rst_n`` low
     - From the first ``mc_clk`` edge with ``mc_rst_n`` low, both throttles
       are high and ``trrN_valid``, ``tbl_rd_valid``, ``tbl_wr_valid`` and
       ``tbl_rsp_ready`` are low. Activates and responses are ignored. Every
       count, queued request, queued write, miss entry and
       STATUS.PROTOCOL_ERROR is lost and the counters read 0 afterwards. A
       transfer completed at that first edge counts as done for the far
       side and is lost for the tracker. The register slave keeps working.
       Configuration writes complete with the waits given above and are
       kept in the register file. STATUS reads give CLEARING = 1 and counter
       reads give ERROR, both at once. This also holds after a reset of
       ``hresetn`` during the core's reset, once its first transfer has
       completed.
   * - ``mc_rst_n`` released
     - ``tbl_rsp_ready`` rises at the third rising ``mc_clk`` edge after
       ``mc_rst_n`` rises. The core fetches the configuration from the
       register file, with the throttles high and activates ignored. If
       ``ENABLE`` = 0 both throttles fall at most 36 cycles after
       ``mc_rst_n`` rises, a bound with margin over the 15 cycles of the
       design as built, and tracking waits for the next rise of ``ENABLE``.
       If ``ENABLE`` = 1 a window start follows at once and the throttles
       stay high through it. In both cases tracking begins only after a
       window start has cleared the counts, as for every rise of
       ``ENABLE``, so no count held inside the tracker at power-up or
       before the reset is ever read.
   * - ``hresetn`` low
     - From the third ``hclk`` edge with ``hresetn`` low and the bus idle,
       ``hreadyout`` is high, ``hresp`` is 0, ``hrdata`` is 0 and no
       transfer is taken. At the first two edges ``hreadyout`` and ``hresp``
       can still hold their values from before the reset, or from power-up.
       A transfer offered in reset against the AHB-Lite rule gets three wait
       states and OKAY and is not taken. Tracking goes on
       unchanged with the configuration the core holds.
   * - ``hresetn`` released
     - If the ``mc_clk`` domain is out of reset, the register file reads
       back the last configuration the core has taken and holds every
       transfer with wait states until the read-back ends, at most 32
       ``hclk`` cycles after ``hresetn`` rises. This is a bound with margin.
       If the ``mc_clk`` domain is in reset, the register file keeps its
       reset values and serves transfers at once. Tracking, the counters,
       the window number and STATUS.PROTOCOL_ERROR are unchanged. A fabric
       reset alone never changes tracking.
   * - Both low, ``mc_rst_n`` released first
     - The core waits for the register file. When ``hresetn`` is released
       the core answers the read-back with no configuration, the register
       file keeps its reset values and the core fetches them. Tracking stays
       disabled.
   * - Both low, ``hresetn`` released first
     - The register file keeps its reset values and serves transfers while
       the ``mc_clk`` domain is still in reset, as under ``mc_rst_n`` low.
       When ``mc_rst_n`` is released the core fetches the register file's
       contents, with every value written meanwhile. If ``ENABLE`` = 1 a
       window start follows, as after ``mc_rst_n`` alone.
   * - ``hresetn`` during the fetch after ``mc_rst_n``
     - If the core has not yet taken its fetch, it answers the read-back
       with none and then fetches the register file's reset values.
       Otherwise the outcome is that of ``hresetn`` alone.
   * - ``mc_rst_n`` during the read-back after ``hresetn``
     - The register file gives up the read-back once it sees the ``mc_clk``
       domain in reset, keeps its reset values and serves transfers. The
       core fetches them when it leaves reset. A reset of ``mc_rst_n`` after
       the read-back has ended is the case of ``mc_rst_n`` alone.
   * - First edges after ``mc_rst_n`` rises
     - Activates are ignored and the throttles are high. The table side has
       no read outstanding, because it is reset with ``mc_rst_n``.
   * - First transfer after ``hresetn``
     - Taken when its address phase is sampled at the first rising
       ``hclk`` edge after ``hresetn`` rises or later. The slave's flops are
       still in reset at that edge and for up to two more, and they keep a
       transfer sampled there. It is held with wait
       states until the register file can serve it, and then completes as
       any transfer does. A write is applied, a read returns the register,
       and an illegal access gets the two-cycle ERROR. With the ``mc_clk``
       domain in reset it completes at most 12 ``hclk`` cycles after
       ``hresetn`` rises. With the ``mc_clk`` domain out of reset it
       completes at most 56 ``hclk`` cycles after ``hresetn`` rises, and a
       configuration write made then is applied after the read-back and is
       not overwritten by it. These are bounds with margin. As built, at
       the nominal clock periods, a transfer sampled at the second edge ends
       at the fifth to seventh edge with the core in reset. With the core
       running it ends at the 26th edge for a register read, the 31st for a
       configuration write and the 38th for a STATUS or counter read.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Activates of one subchannel to one group-count word, at any legal
       spacing
     - Each sees the results of every older one. The outcome equals one at
       a time in arrival order.
   * - Activates of one subchannel to one cache set
     - As above, including way choice and replacement order.
   * - Activate to a row that has a miss entry
     - It joins the entry and is counted as a miss. Its count lands in the
       fill.
   * - Activate to a row whose fill is being written
     - It is counted once, either in the fill's pending count or as a hit on
       the filled way.
   * - Activate after the one that splits its group
     - It sees the group as split. To the same row it hits the new way.
   * - Activates of the two subchannels
     - Independent, even with equal bank and row. Their table addresses
       differ in the subchannel bit.
   * - Activates that keep taking the cache macro of a waiting fill
     - The fill waits. After W passed read slots the throttle rises, the
       fill is written once the activates stop, and the throttle falls when
       that macro has no fill waiting.
   * - A hit and a fill in one cycle that both reach T, with R + V free
       entries beyond the reservation
     - The hit queues its request. The fill waits and tries again. With more
       entries free both requests are queued, the one of cache macro 0
       first.
   * - A marked activate and the take of a request in one cycle
     - The activate is matched against the victims owed before the take.
       The new victims are owed from the next cycle.
   * - Hold timer at HOLD_CYCLES in the cycle of a take
     - With no victim owed before the take, no blind offer is made in that
       cycle, and the timer goes on while the head stays held.
   * - HOLD_CYCLES lowered at a window start below a running hold timer
     - The subchannel acts in the first cycle after the start in which the
       head is held with ``throttleN`` high, if its budget is not spent.
   * - Two write-backs in one cycle, one from each cache macro
     - Both are queued, the one of cache macro 0 first.
   * - Table read for a row while a write to that row's entry is queued
     - The read is offered only after the write has been taken at
       ``tbl_wr``. The later reads of the subchannel wait with it.
   * - Table read while a write to another lane of the same word is queued
     - Order free. Strobes keep the lanes apart and the fill uses its own
       lane only.
   * - Reads or writes of the two subchannels at the table port
     - Round robin. Their addresses never meet, so the order is free.
   * - Window start with fills outstanding
     - Their entries retire and their responses are dropped. A new miss to
       the same row takes a new entry and issues a new read, so two reads of
       one word can be outstanding with different tags.
   * - Window start while a fill that has its response waits for a cache
       macro slot or for room
     - A fill that has not issued by cycle B is dropped with its entry. No
       count of the new window is lost, but a refresh request that the fill would have queued is not
       sent. The threshold rule for software in the integration notes
       covers these activates.
   * - Window start with writes or requests queued
     - They survive and leave in order. Queued writes keep the old window
       number, and those loaded into the port after a start that changes
       ``TABLE_BASE`` go to the new table.
   * - Legal activates in the first cycles of a window start from the
       timer
     - Tracked in the ending window. The window start clears their counts.
   * - Activates during the window start that a rise of ``ENABLE`` begins
     - Ignored until tracking begins, and protocol errors from then until
       the throttle rule allows them again, in the cycles given under
       `Window and configuration`_.
   * - ``ENABLE`` falls during a window-start sequence
     - The sequence completes. Tracking stays disabled after it.
   * - ``ENABLE`` falls and rises again during one window-start sequence
     - The sequence completes and no second one follows. Tracking is
       enabled after it.
   * - Threshold, ``TABLE_BASE``, ``WINDOW_CYCLES`` or ``HOLD_CYCLES``
       write during a window-start sequence
     - Applied at this start or at the next one, together with every other
       value pending then.
   * - Configuration or STATUS writes back to back
     - The second waits until the first is taken. The core sees every value
       in order, so ``ENABLE`` written 1 then 0 starts a window, and the
       last threshold, base and window values written before a window start
       apply at it.
   * - Counter or STATUS read after a configuration or STATUS write
     - The read waits until the write has been taken, then returns the
       register at one edge as defined above.
   * - Counter read while the counter changes
     - Order free. The read returns the counter at one edge as defined
       above.
   * - Counter read at a window start
     - ERROR if the register slave already sees the core not ready,
       otherwise the counter before or after the clear.
   * - Counter read as ``mc_rst_n`` falls
     - The counter before the reset, or ERROR.
   * - STATUS write clearing PROTOCOL_ERROR as a new error arrives
     - An error in the cycle of the clear wins and the bit stays set. See
       the bounds under `Registers`_.
   * - Write to a register and a read of it in the next transfer
     - The read returns the written value, or the old one if the write
       ended with ERROR.

Test ports
----------

The design has two modes. In functional mode ``scan_en`` = 0 and
``test_mode`` = 0. In shift mode ``scan_en`` = 1 and ``test_mode`` = 1, and
both clocks run at 100 MHz (10 ns). Scan is mux-D in 16 chains. Chains 0 to
14 hold ``mc_clk`` flops and are balanced. Chain 15 holds the ``hclk``
flops. The synchronisers' first stages are in no chain. ``scan_in[k]``
feeds chain k and ``scan_out[k]`` ends it. The scan ports are timed against
the clock of their chain, with 3,000 ps of input and output delay in shift
mode and 500 ps in functional mode. In the DDR5-7200 grade the functional
budget of chains 0 to 14 is 445 ps, and chain 15 keeps 500 ps. Until the
chains are stitched, ``scan_out`` is tied low.
