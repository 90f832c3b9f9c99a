act_tracker specification
=========================

``act_tracker`` counts the row activates of one DDR5 channel and asks the
two subchannel schedulers for a targeted refresh of a row's neighbours
before the row can reach its flip threshold. It is one flat block in ASAP7
at 800 MHz with two identical subchannel slices, one table port shared by
both, and an AHB-Lite register slave. The same RTL is also implemented at
900 MHz for DDR5-7200 (see `DDR5-7200 grade`_). Release 1.2 brings a
programmable hold limit into both grades as a functional ECO (see
`Functional ECO 1`_). Its ports and registers are specified in the
interface document. This document gives the design behind them and derives
its sizes and margins.

Counting is in two levels. Every activate increments the count of its
512-row group in the group-count table (GCT). When a group's count reaches
``GROUP_THRESHOLD`` the group is marked split, and from then on its rows are
counted one by one in the row-count cache (RCC). The RCC holds 1,024 rows per
subchannel and is backed by the row-count table (RCT) in DRAM, which has an
entry for every row. All counts restart at each window start, by default
every 32 ms. A row that reaches ``ROW_THRESHOLD`` gets a refresh request for
the two rows on each side and its count returns to 0.

The group level keeps the SRAM small, because most groups never see enough
activates to need per-row counts. The threat model, with flip thresholds in
the hundreds of activates and victims up to two rows from the aggressor, is
taken from the references at the end.

Sizes and encodings
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Bank
     - 6 bits (rank and bank), 64 banks per subchannel
   * - Row
     - 16 bits
   * - Group
     - g = ``{bank, row[15:9]}``, 13 bits, 8,192 groups per subchannel
   * - GCT entry
     - 8 bits, saturating at 254, code 255 marks a split group
   * - GCT word
     - 16 entries of one bank, 128 bits. Lane ``row[12:9]``, macro
       ``row[13]``, word ``{bank, row[15:14]}``
   * - RCC set
     - 8 ways of 32 bits, 256 bits. Set s = ``row[6:0]``, macro
       ``s[0] XOR s[1]``, word ``s[6:1]``
   * - RCC way
     - valid (bit 31), dirty (30), tag ``{bank, row[15:7]}`` (29:15), count
       (14:5), LRU rank (4:2), and 2 spare bits (1:0) that are written as 0
       and not read back
   * - Row count
     - 10 bits, saturating at 1023
   * - RCT entry
     - 16 bits, window number mod 64 in bits 15:10 and count in bits 9:0.
       Four entries per 64-bit word, lane ``row[1:0]``
   * - RCT
     - 2 subchannels x 64 banks x 65,536 rows x 2 bytes = 16 MiB, aligned to
       16 MiB, in another channel's DRAM
   * - Miss entries
     - ``MISS_ENTRIES`` per subchannel, 32 (legal 8 to 32)
   * - Mitigation queue
     - 12 entries per subchannel, the request register at the port included
   * - Pending count
     - 4 bits, at most 1 + J = 8 per miss entry
   * - Write queue
     - 8 entries per subchannel
   * - Window number
     - 6 bits, 0 after reset

Each subchannel has two GCT macros (fakeram_256x128) and two RCC macros
(fakeram7_64x256). The macro bit interleaves each table, so the activate and
the fill or sweep of one slot can use the two macros at once. Because adding
2 to a row always flips ``s[1]`` and leaves ``s[0]``, rows two apart always
fall in different RCC macros. Double-sided and many-sided patterns therefore
spread over both macros.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Unit
     - Module
     - Copies
     - Work
   * - Activate intake
     - ``act_intake``
     - 2
     - port register, protocol check, victim match, slot alignment, event
       pulses for activates and protocol errors
   * - Group-count pipeline
     - ``group_pipe``
     - 2
     - GCT read, increment, group-threshold compare, split marking, write,
       forwarding, clearing sweep
   * - Row-count cache
     - ``row_cache``
     - 2
     - RCC read, eight tag compares, count increment, row-threshold compare,
       LRU update, victim choice, fresh-split allocation, fill write,
       forwarding, invalidation sweep
   * - Allocation and fill
     - ``miss_unit``
     - 2
     - miss entries, pending counts, RCT reads, fill arbitration and fill
       count, pass counters, write queue
   * - Mitigation queue
     - ``mitig_queue``
     - 2
     - refresh requests, victim rows, owed victims and their reservation,
       offer conditions, hold timer and budget, throttle flop
   * - Table port
     - ``table_port``
     - 1
     - round robin between subchannels for reads and for writes, address,
       data and strobe forming, response routing by tag
   * - Window control
     - ``window_ctrl``
     - 1
     - window timer, window-start sequence, applied configuration, window
       number
   * - Event counters
     - ``event_counters``
     - 1
     - eight counters per subchannel, sticky protocol error
   * - Register slave
     - ``ahb_regs``
     - 1
     - AHB-Lite slave and register file, on ``hclk``
   * - Crossings
     - ``cfg_cdc``
     - 1
     - configuration from ``hclk`` to ``mc_clk``, snapshots, read-back and
       fetch
   * - Wrappers
     - ``sram_group``, ``sram_row``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     -
     - the two macros, the ICG cell, the two-flop synchroniser and the reset
       synchroniser

The per-subchannel units sit in a ``subchannel`` module, instantiated as
``u_sc0`` and ``u_sc1``. Within a slice the GCT macros are
``u_group/u_gct0`` and ``u_gct1`` and the RCC macros ``u_cache/u_rcc0`` and
``u_rcc1``, each wrapping the macro as ``u_ram``. Index 0 is the macro
selected by 0.

Pipeline
--------

Each slice works in two-cycle slots. The intake keeps a slot phase that
alternates every cycle, and it issues activates only in the read phase.
Every macro is read only in the read phase and written only in the other
phase, three cycles after its read, so each macro takes one read and one
write in every slot. Every activate reads and writes one GCT macro, and it
reads one RCC macro, which it writes on a hit or a fresh split. A fill uses
the RCC macro that the slot's activate does not use.

An activate is issued in the cycle after its port cycle when that cycle is
a read phase, and otherwise one cycle later, held in the intake. Since a
subchannel sees at most one activate every two cycles, the intake never
holds more than one. The GCT and the RCC are read in the same cycle from the
intake register, so the RCC result is ready when the group result shows a
split group.

The table counts cycles from the activate's port cycle. I is the issue
cycle, 1 for an activate issued at once and 2 for one held in the intake.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Cycle
     - Work
     - Macro access
   * - 0
     - Activate at the port. Protocol check against the previous cycle's
       activate and the throttle's two previous values, or for a marked
       activate against the owed victims. The intake register loads at the
       end.
     -
   * - I
     - GCT and RCC addresses driven from the intake register. A waiting fill
       may issue.
     - GCT read on macro ``row[13]``, RCC read on macro ``s[0] XOR s[1]``,
       fill read on the other RCC macro
   * - I+1
     - Slot registers. The capture registers load the read data at the end,
       128 bits of GCT and 240 bits of each RCC macro (the spare bits are
       not kept).
     - writes of the previous slot
   * - I+2, lookup
     - GCT forwarding, lane select, increment and compare with
       ``GROUP_THRESHOLD``, result into the GCT write register. RCC
       forwarding, eight tag compares, victim, target way and its rank, hit
       count. For a fill, base plus pending count, saturated and compared
       with ``ROW_THRESHOLD``.
     - reads of the next slot
   * - I+3, update
     - GCT write. RCC increment and compare with ``ROW_THRESHOLD``, LRU
       update, new set word to the macro and to the update register. Miss
       entry joined, allocated or restarted, or a fallback request, fill done
       or held, write-back pushes, request push into the queue storage.
     - GCT write, RCC write
   * - I+4
     - The request register at the port loads at the end.
     -
   * - I+5
     - ``trrN_valid`` is high.
     -

Forwarding
^^^^^^^^^^

The macros write whole words, so every update is a read-modify-write of a
full word. The write lands three cycles after the read, one cycle after the
next slot has read the same macro, and before the slot after that reads it.
One forwarding register per write path is therefore enough. The GCT has one
for both macros, which compares macro and word, and the RCC has one per
macro. A forwarded word replaces the captured read data before the lane
select or the tag compares.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Table
     - Forwarding register
     - Read by
   * - GCT
     - write register, loaded at the end of the lookup stage and written to
       the macro in the update stage
     - the next slot's lookup, when macro and word match
   * - RCC
     - update register of each macro, loaded at the end of the update stage
       with the word written
     - the next slot's lookup and update on the same word
   * - Miss entries
     - pending count, joined at the end of an update stage
     - the lookup stage of a fill in the next slot

Activate hits, fresh-split allocations and fills all write through the RCC
update register. A fill therefore merges the write of the operation one slot
ahead of it on its macro, and the activate one slot behind it sees the
filled way. The activate of the fill's own slot uses the other macro, so it
is never to the fill's row. The forwarding registers are emptied by the
clear pulse of a window start.

Fresh splits and the window field
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The activate that brings a group's count to ``GROUP_THRESHOLD`` writes code
255 and places its row in the RCC in its own slot at count
``GROUP_THRESHOLD``, with no table read. Younger activates to the group see
code 255 through the GCT forwarding path, and a younger activate to the same
row finds the new way through the RCC forwarding path.

The new way is written clean. Its count equals what a table read of an
entry of another window gives, so evicting a way that no later activate has
touched needs no table write. The first hit makes it dirty.

The group's other rows need no table initialisation, because every RCT
entry carries the window number of its write. A row whose entry carries
another window number has had at most ``GROUP_THRESHOLD`` activates in this
window, all before the split, so a fill takes ``GROUP_THRESHOLD`` for it. A
fill whose entry carries this window's number takes the larger of the stored
count and ``GROUP_THRESHOLD``. An entry left from exactly 64 windows earlier,
or from before a reset of the core, can then only over-count, so the window
field is never scrubbed. Initialising a group's 512 entries at the split
would cost 128 table writes and stall the port at low thresholds.

An unsplit group count stays below ``GROUP_THRESHOLD``, so its increment
needs no saturation logic. A row count in the RCC can stay at or above
``ROW_THRESHOLD`` while its request is deferred, so the hit increment and
the fill's sum saturate at 1023.

Miss handling
-------------

An activate to a split group whose row is not in the RCC takes the free
miss entry with the lowest index at the end of its update stage and starts
it with a pending count of 1, under the rules of `Ordinary activates`_ and
`Victim activates`_. A later activate to a row that already has an entry
adds one to that entry's pending count and takes no entry, up to the join
cap of `Ordinary activates`_. An entry
issues its RCT read when no write to the row's entry waits in the tracker
(see `Ordering rules`_). Its tag is ``{subchannel, entry}``.

The table port registers each response, and the miss unit selects the row's
lane in the next cycle and computes the base in the cycle after, using the
window rule above. The entry is then ready to fill.

A fill uses an RCC macro in a slot whose activate uses the other macro or
none. Fills go in turn from a fill pointer P of the slice, 0 at reset. Each
macro has one candidate, its ready entry that comes first at or after P in
the cyclic order P, P + 1, ..., ``MISS_ENTRIES`` - 1, 0, ..., P - 1. Only
the candidate nearer to P, or the only one, goes, and only in a slot whose
activate leaves its macro free. A slot whose activate takes that macro
carries no fill, even when the other macro has a candidate. Every fill moves
P to the entry after it. A fill that is held and becomes ready again
therefore comes after every fill that was waiting when it went, and no fill
passes a waiting one twice. The candidates are registered, so an entry that
is ready in cycle c is a candidate from cycle c + 1 on. The nearer candidate
is chosen from the slot's own candidates and P. The RTL compares them in the
cycle before the slot, when they already hold the slot's values, and asserts
that they do (``nearer_current``). The fill reads the set in the issue
cycle. In its lookup stage it adds the
pending count to the base and compares the sum with
``ROW_THRESHOLD``. Every join that lands by the end of the previous slot's
update stage is included, and no later join can reach the entry. In the
update stage the fill writes the count into the way that its own lookup
chose. That is an invalid way if the set has one (the lowest), else the
least recently used way. A dirty victim goes to the write queue with the
current window number, or is replaced by a request (see `Fills`_). If the
sum is at least ``ROW_THRESHOLD`` the fill queues a refresh request and
writes 0, or it is held. A fill that finds its own row already
in the set would use that way and evict nothing, which the invariants below
rule out and the RTL asserts.

The room that a fill needs in the mitigation queue and the write queue is
given under `Fills`_. A fill that finds neither is held, and activates to
its row keep joining its pending count. The activate path never waits. No
fill issues after cycle B of a window start.

The entry keeps matching its row until its fill's write is visible to every
younger lookup. It is freed at the edge at which the fill's word enters the
RCC update register. At no time do two ways, two entries, or a way and an
entry hold one row, and the RTL asserts all three.

The RCC replacement is true LRU over the eight ways. Every access gives its
way rank 0 and adds one to the rank of each way that had a lower rank. The
sweep sets the ranks of every set to the way indexes, and the update keeps
them a permutation of 0 to 7, so the least recently used way is unique.

Starved fills
^^^^^^^^^^^^^

A fill gets a slot only when the slot's activate leaves its macro free. If
nearly every activate uses one RCC macro, for example one aggressor row at
tRC with hits to rows of the same macro in between, a fill of that macro can
wait for as long as the traffic lasts. Each RCC macro of a slice therefore
has a pass counter. It counts the read slots in which a fill of that macro
was ready and the slot's fill went to the other macro or none, and it
saturates at W. It returns to 0 one cycle after no fill of that macro is
ready. A held fill is not ready, and is not counted, in the cycles in
which the room that it lacks is missing (see `Fills`_). In a cycle in which
it is ready again it is counted like any other fill. The read slot in which
it issues serves its macro and is no pass. If it is held again, it no longer
counts from the second cycle after that update stage, and the read slot of
the cycle after the update stage still counts it. While tracking is
enabled, a counter at W raises the throttle.

Let c be the read cycle of the W-th passed slot. The pass is counted at the
end of cycle c + 1, the counter is at W in cycle c + 2 and the throttle is
high from cycle c + 3. The legal activates that follow still take the macro
in the slots of cycles c + 2, c + 4 and c + 6, so a lone starved fill waits
at most W + 3 slots. Because the counter stays at W while any fill of the
macro is ready, the throttle holds until every waiting fill of that macro
has issued. If the last of them issues in read cycle s, the counter clears
at the end of cycle s + 2 and the throttle is low from cycle s + 4, unless
another case holds it.

W must stay above the passes that traffic within the throughput conditions
gives, or the throughput figure would be throttled. A counter clears only
when its macro has no fill ready, so the passes of back-to-back fills add
up. In the workload run, whose cache macro is random for every activate, a
counter reached 17 at seed 1, and W = 16 throttled that run for 3 cycles.
Over seeds 1 to 24 no counter went higher, and with

    W = 24

the throttle-cycle count stays 0 for all 24 seeds. With the fill order of
ECO 2 it stays 0 for the same seeds. W is the localparam ``PASS_LIMIT`` of
``miss_unit``.

Read issue order
^^^^^^^^^^^^^^^^

Each slice offers its reads in entry order, lowest index first, one at a
time. In a cycle in which its read register is empty or taken, the slice
selects the lowest entry that asks for a read, and a read that the slice has
selected stays selected until the table port takes it, even if an entry of
lower index asks for a read meanwhile. A write to the row of the lowest
waiting entry holds that selection back from the cycle after the write's
push into the write queue through the cycle at whose end the far side takes
it from the table port's output register (``tbl_wr_valid`` and
``tbl_wr_ready`` both high). The read can be selected at the end of the next
cycle. A read that is held back so also holds back
the reads of every other entry of that slice until the write has left. This
is a known limitation. It delays the misses of other rows for as long as the
write waits in the queue, which matters only when the write channel is slow
or stalled.

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - Write-backs leave one in-order write queue per subchannel, and
       ``table_port`` keeps each subchannel's writes in order
     - An older count must never overwrite a newer one.
   * - A table read for a row is issued only when no write to that row's
       entry waits in the tracker, in the write queue or in the table
       port's output register
     - The port orders accepted writes before later reads to one address,
       but it cannot order a write it has not yet seen.
   * - The far side completes reads and writes to one address in the order
       the port accepted them
     - This is the integrator's part of the contract. With the rule above
       every fill sees the last written count.
   * - A miss entry is freed only after its response has returned and its
       fill is visible
     - A tag is never reused while a response can still come, and a second
       entry for the row would read the same stale count.
   * - At a window start every miss entry becomes stale. It matches no row
       and takes no pending count. A retired entry issues no new read. The
       one read that its slice had already selected is still offered, and
       its response is taken and dropped, which frees the entry. A stale
       entry whose response is taken at the end of cycle r counts in F from
       cycle r + 4, and one with no read outstanding at the clear pulse
       counts from cycle B + 12
     - An old count must not land in the new window, and new activates must
       not join an old entry.
   * - Writes of the old window still queued at a window start leave ahead
       of every new-window write
     - They carry the old window number and read back as
       ``GROUP_THRESHOLD``.
   * - Fills take queue entries only above the reserve, or beyond the
       activates in flight and V - 1 more once the throttle has settled
     - Activates in flight never find a full queue.

Throttle and reserve
--------------------

``throttleN`` comes straight from a flop in the mitigation queue. It is
high during reset, the configuration fetch and the window-start sequence.
While tracking is enabled it is also high while the mitigation queue runs
low or its head is held (below), and while a pass counter is at W (see
`Starved fills`_). The flop's next value is

    throttle = hold | (tracking & (queue_low | starved))

where ``hold`` comes from ``window_ctrl``. Miss entries and write-queue
space do not raise it. An activate that finds no miss entry it may take
falls back to a refresh request or, for a fresh split, places no way, and
every write-queue shortage is settled inside the channel. The throttle
therefore depends only on what drains without the help of another channel,
which the table accesses of other trackers need (see `Activates that the
throttle must not hold back`_).

The queue is low when

    queue_low = (free - reserved <= R + V - 1) | head_held

Here free counts the free entries of the 12-entry queue (the request
register included) and reserved the entries kept for victims (see `Victim
activates`_), both after the current cycle's pushes, take, update stage and
release. V = 4 is the number of victims of one request. ``head_held`` is
set in a cycle in which the queue holds a request, the request register is
empty or taken in that cycle, and the offer conditions under `Offering a
request`_ keep the head from loading, for any reason.

R is the number of ordinary activates that can still take a queue entry
once the throttle flop has risen. The derivation rests on these properties
of the RTL:

#. An activate takes at most one resource, a miss entry, a queue entry or a
   write-queue entry, at the end of its update stage, cycle I + 3.
#. Activates issue only in read phases, so every update stage falls in the
   other phase.
#. The throttle flop is loaded from the counts after the current cycle's
   changes, so it is high in the cycle after the one that leaves
   R + V - 1 entries or fewer free beyond the reservation.
#. The scheduler obeys the protocol-error rule of the interface, so its last
   legal ordinary activate comes in the second cycle in which the throttle
   is high.
#. Unreserved victims take a queue entry only above the low mark, and
   reserved victims only their reserved entry (see `Victim activates`_).
   Fills do too, except that once the throttle flop has been high for
   three cycles they may take entries down to the reservation, the
   activates in flight and the needs of a normally offered request that
   waits at the port (see `Fills`_).

Let the count fall at the end of cycle t, an update cycle. The throttle is
high from cycle t + 1, so the last legal activate is at the port in cycle
t + 2. The read phases are the cycles t - 1, t + 1, t + 3 and so on. An
activate whose update stage ended at t or earlier has taken its entry
already, so only those issued in cycle t - 1 or later can still take one.
An activate at the port in cycle t + 2 issues in cycle t + 3, which is a
read phase. That leaves the three read phases t - 1, t + 1 and t + 3 with at
most one activate each, so

    R = 3

and at least V - 1 = 3 entries stay free beyond the reservation. Had the
flop been loaded from the registered counts, it would rise one cycle later,
the read phase t + 5 would also be reachable and R would be 4.

The room that a fill gets once the throttle has settled keeps this. With
the flop high in cycles u - 2 to u, no ordinary activate at the port in
cycle u or u + 1 is legal, and every earlier legal one is in flight in
cycle u and counted in A. The fill's push leaves the queue low, so the flop
stays high and no later activate becomes legal before the count has risen
above the low mark again.

A take can lower the free count beyond the reservation in any cycle,
because it reserves up to V entries and frees one. It does so only for a
request offered normally under the third offer condition below, which
counts every activate that can still take an entry at that time, and fills
leave those entries while the request waits, so the reservation is always
backed. The queue takes two pushes in a cycle, the one of RCC macro 0
first, and one take. Its depth is 8 + V = 12, so that with V entries kept
for victims it still holds the 8 requests of the previous design.

Activates that the throttle must not hold back
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two kinds of activate must pass a throttled subchannel.

Table accesses. Every tracker keeps its row-count table in another channel's
DRAM, so the twelve trackers' tables form at least one loop. Take trackers A
and B with each table in the other's channel. Were the throttle to follow
the miss entries, a burst of misses would bring both to their reserve and
raise both throttles. A's table reads need activates in B, which B's
throttle forbids, and B's reads wait on A in the same way. No response
returns, so no entry is freed and neither throttle falls. A window start
does not help, because stale entries also wait for their responses. The
same loop can close through the write queues.

Victim refreshes. The scheduler refreshes the victim rows of a request by
activating them. If those activates obeyed the throttle, a scheduler that
finishes one request's refreshes before it accepts the next would stop when
the queue reaches its low mark, and the queue would never drain. If they
bypassed the port, they would not be counted, although they disturb the rows
two further out.

The design settles both. The throttle follows only the queue, which drains
inside the channel, and the pass counters. Victim activates are marked,
counted and allowed under the throttle, and the miss entries and queue
entries they may need are kept for them from the take of their request.

Why a plain fallback is not enough
""""""""""""""""""""""""""""""""""

A miss that finds no entry can be answered with a refresh request for its
row, because the refresh restarts the row's danger and the stale table
count can then only over-count. The same answer does not serve a victim
activate that misses while every entry waits for the other channel. Its
fallback request has victims of its own, two rows further out, which would
miss in the same way, so the requests would walk along the bank for as long
as the other channel does not answer. Victim activates therefore get their
own miss entries, and a request is offered only while its victims can be
counted, with a bounded escape for the case where the entries wait on the
other channel.

Ordinary activates
^^^^^^^^^^^^^^^^^^

Let F be the free miss entries at the start of a cycle and K the marked
activates in flight, that is in the intake or in cycles I + 1 to I + 3 of
the pipeline, the update stage included.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Rule
   * - Miss with F - K > 4
     - Takes an entry.
   * - Miss with F - K <= 4
     - Queues a refresh request for its own row (a fallback request) and
       places nothing. The four entries are kept for victim activates.
   * - Join that finds the entry's pending count at 1 + J
     - Queues a fallback request for its row, and the entry's pending count
       restarts at 0.
   * - Fresh split whose way choice is dirty, write queue full
     - Places no way. A later fill of the row reads at least
       ``GROUP_THRESHOLD``, which covers the split's count.
   * - Hit that reaches ``ROW_THRESHOLD``, or hit on a way whose count is
       already at or above it
     - Queues a request and writes count 0.

Every request of an ordinary activate takes one queue entry within R. A
miss entry's pending count is therefore at most 1 + J, with

    J = 7

joins after the allocating activate. After a restart the table base is
older than the refresh, so the fill can only over-count.

Fills
^^^^^

A fill takes a queue entry while more than R + V - 1 are free beyond the
reservation, or more than R + V when an activate in the same update stage
hits or misses the RCC, a join to a miss entry included. Once the throttle
flop has been high in the fill's update stage and the two cycles before it
(the settled throttle), no ordinary activate can still arrive beyond those
in flight, and a fill also has room while

    free - reserved > A + P

where A is the number of activates in flight in the update stage, and P is
V - 1 while a request offered normally waits at the port and 0 otherwise.
Its push leaves an entry for each activate in flight, and the entries that
the waiting request's take will reserve with the one that it frees. All counts are those at the start of the
update stage, before its pushes and take, so a take in that cycle frees no
room for the fill and the victims it owes reserve none yet. The fill of a
reserved victim's miss needs room like any other, since the victim released
its reserved entry in its update stage.

* A fill whose count reaches ``ROW_THRESHOLD`` queues the request and
  writes 0 when the room is there. Otherwise it is held.
* A dirty way that the fill evicts goes to the write queue when that has a
  free entry, or two when a fresh split in the same update stage evicts a
  dirty way too. Otherwise a fill below ``ROW_THRESHOLD`` queues a refresh
  request for the evicted row instead of its write-back, under the room rule
  above, and is held without that room. A fill at ``ROW_THRESHOLD`` is held,
  since a lane pushes one request a cycle. It then waits for the write port.

A fill therefore never writes a count at or above ``ROW_THRESHOLD`` into a
way. Its request cannot be left in a way that is evicted before the row's
next hit, which a row that is only ever activated as a victim would reach
again at every miss.

A held fill is ready again only with the room that it lacked, in a cycle
in which more than R + V entries are free beyond the reservation, and a fill that waits for the write port also needs two free
write-queue entries then. The entry records which of the two it waits for,
in the cycle after its update stage. The test is made from the counts at
the start of each cycle, and a fill that meets it in cycle c is a candidate
from cycle c + 1, like a fill that became ready in cycle c. A cycle c in
which the room of the settled throttle holds ends the hold at its end, so
the fill is ready from cycle c + 1 and a candidate from cycle c + 2 until it
goes. For a fill that waits for the write port this takes a free
write-queue entry as well. A fill below ``ROW_THRESHOLD`` that was held for
want of both rooms waits for queue room, which lets it replace the
write-back. The room found can still be gone by the fill's update stage, so
it can be held again. That costs slots but not order, since every fill
moves P past itself and a held fill that goes again waits its turn behind
the fills that were waiting. A held fill keeps its entry, and activates to
its row keep joining its pending count, up to the join cap.

A fill that waits for the write port depends on the DRAM of another
channel. It is not ready while the write queue lacks two free entries, so
it never counts for a pass counter there and cannot raise the throttle. It
does keep its miss entry, like an entry whose table read is outstanding, so
with requests queued the head can be held for want of miss entries. That is
the wait on another channel that the hold timer's blind requests end (see
`Activates that the throttle must not hold back`_).

A fill is held for queue room only with the queue at most one entry above
its low mark. Once the throttle has settled, held fills go while any entry
is free beyond the reservation and the activates in flight, each freeing
its miss entry, and the head is offered without a reservation (see
`Offering a request`_). Every take then frees one entry, which the next
held fill can use, since unreserved victims take queue entries only above
the low mark. The head waits for miss entries with no table read
outstanding only when the queue has no entry free beyond the reservation
and the activates in flight, and fills at ``ROW_THRESHOLD`` held for queue
room keep more than ``MISS_ENTRIES`` - 4 entries. That takes about
``MISS_ENTRIES`` + 9 requests raised at once, 41 at 32 entries and 17 at 8.
Under a throttle such requests come from victims whose own counts reach
``ROW_THRESHOLD``, the walk along a bank that the interface describes under
Throughput. Each take without a reservation frees one queue entry, but its
victims can hand up to four requests to miss entries, so such a walk can
reach the state. The bench run ``settled_overflow`` does, at 8 entries, with
12 requests queued and six fills at ``ROW_THRESHOLD`` held beside two free
entries, and stays there. Only the blind requests of the hold timer or a
window start end that state.

Victim activates
^^^^^^^^^^^^^^^^

The scheduler marks each activate that refreshes a victim of a taken request
with ``actN_victim``. The request register keeps the bank and the victim
rows of the request after the take, and four owed bits mark the victims
still to be activated. A take while tracking is enabled sets them to
``trrN_victim_valid``. A request offered normally (below) also reserves one
queue entry for each owed victim. A request offered without a reservation
and a blind one reserve none, and their victims are unreserved.

A legal marked activate whose bank and row match an owed victim clears that
bit, is allowed whatever the throttle, and is tracked like any activate. Its
reservation travels with it down the pipeline. A reserved victim that misses
takes a miss entry even with four or fewer free, and the second offer
condition guarantees one. One that raises a request, because its count
reaches ``ROW_THRESHOLD``, its way holds a deferred request or its join
passes the cap, takes its reserved entry. One that raises none, a miss
included, releases it in its update stage. A marked activate that matches
no owed victim is a protocol error, and so is one with an activate in the
cycle before.

A reserved victim's miss cannot keep its queue entry until its fill. The
fill waits for the table read, which may need activates in another channel,
and an entry kept for it would tie the throttle to that channel (see
`Activates that the throttle must not hold back`_). Its fill therefore takes
room under the rules of `Fills`_, and is held without it.

An unreserved victim is counted exactly like any activate where it finds
room, which for a request is more than R + V - 1 entries free beyond the
reservation. Without room its request waits in a miss entry:

* A hit that reaches ``ROW_THRESHOLD`` takes a free miss entry with pending
  count 1, as a miss does, and writes its way invalid. The entry reads the
  table, and its fill queues a request whatever its count, or is held
  without room. With no miss entry free, which only a blind request's victim
  can meet, the hit writes its count and defers the request (see `Deferred
  requests`_).
* A join that finds its entry at the cap marks the entry, whose fill then
  queues a request whatever its count. The pending count stays at the cap.
* A miss takes a free entry. With none free, which again only a blind
  request's victim can meet, it is not counted.

The row then has its entry and no way, so at no time do a way and an entry
hold one row. A request offered without a reservation needs the four miss
entries of the second offer condition, one for each victim, whichever of
these it meets.

Matching alone cannot replace the bit. If the scheduler opened a victim row
for its own traffic before the refresh, a match would take that activate
for the refresh, and the refresh itself, issued under the throttle, would
then be dropped without being counted. The bank and row compare is the one
input path with logic ahead of the intake register. It is four 22-bit
compares, well within the 770 ps that the activate budget leaves.

While tracking is disabled or the window-start hold is high, marked
activates are ignored, so no activate enters a slice that must drain. One
that matches an owed victim still clears the bit. Owed bits, and with them
their reservations, clear at the clear pulse of every window start and in
every cycle with tracking disabled. A request taken in the rest of a
sequence owes its victims normally.

At most one taken request owes victims. The request register loads the next
request only once no victim is owed, so ``trrN_valid`` stays low after a
take until every victim has been activated or released. The victims of one
request lie in one bank and take about three tRC, so a second request in
flight would only help requests of other banks, while it would double the
reserves and the compares that recognise victims.

Offering a request
^^^^^^^^^^^^^^^^^^

The request register loads the head of the queue at the end of a cycle in
which it is empty or taken, and either tracking is disabled or all of these
hold:

#. no victim is owed and no request is taken in the cycle,
#. F - K >= 4, with F and K as above,
#. the free queue entries at the start of the cycle, less one for each
   activate in the intake or in cycles I + 1 to I + 3, are at least
   V - 1 = 3, or the throttle flop has been high in the cycle and the two
   before it (the settled throttle).

A request loaded with V - 1 entries free beyond the activates in flight is
offered normally. Its take leaves V entries for the requests of the four
victims, since it also frees the register, and reserves them. A request
loaded without them, under the settled throttle, is offered without a
reservation. It uses none of the budget below and is not blind. An ordinary
miss takes an entry only while more than four are free beyond the marked
activates in flight, so from the offer on the owed victims and those in
flight always find an entry. Every victim of a request offered either way
is therefore counted exactly. Every request that a reserved victim raises is
queued at once, and an unreserved victim's request waits in a miss entry
where the queue has no room for it (see `Victim activates`_).

The third condition gives way under the settled throttle because the queue
then gains room only from a take, which needs an offer. The head is then
held only while victims are owed or the second condition fails. Owed
victims end with their activates or a release. The miss entries fail the
second condition while table reads or held fills wait at the far side,
while fills wait for a slot, or while fills at ``ROW_THRESHOLD`` held for
queue room keep them with the queue full (see `Fills`_).

Hold timer and blind requests
"""""""""""""""""""""""""""""

A hold timer counts the cycles in which ``head_held`` and the throttle are
both high, and clears in every other cycle. In a cycle in which both are
high and the timer has reached the hold limit, the subchannel acts, if its
budget is not spent:

* with victims owed, it releases them, clearing their owed bits and their
  reservations,
* otherwise, and with no take in the cycle, it offers the head blind, with
  no reservation.

Either action uses one of a budget of

    B = 4

per window and subchannel, and clears the timer. The count of used budget
clears at the clear pulse of every window start. With the budget spent the
head waits until the offer conditions hold or the next window start.

In release 1.1 the limit is fixed at

    HOLD_LIMIT = 256

cycles. From ECO 1 it is the register ``HOLD_CYCLES``, 256 at reset, and
the timer acts when it stands at or above it (see `Hold limit`_).

A victim of a blind request is unreserved, and its requests follow the
rules of `Victim activates`_. It is not counted when it misses with no entry
free, and a hit of one defers its request when neither the queue nor a miss
entry has room for it. A released victim that the scheduler
activates later is a protocol error and is not counted. The scheduler can
tell a release only from ``trrN_valid``, which rises with the next request.

Blind requests break the loop between two channels. With both throttles high
and each tracker's victim entries waiting on the other channel, four blind
requests bring the queue from the level that ordinary traffic leaves to
R + V free entries, and the throttle falls. The other channel's table
accesses can then take activates, its responses come back and the entries
free. The limit must cover a victim's read and the longest fill wait,
133 + 122 = 255 cycles at the nominal latency, so that the budget is not
spent on misses that are merely slow. Release 1.1's 256 cycles cover them at
800 MHz but not at 900 MHz, as stated under `Hold timer at 900 MHz`_.

Hold limit
""""""""""

From functional ECO 1 (release 1.2) the hold limit is a register. In
release 1.1 offset 0x14 is unmapped and the limit is the fixed 256 cycles
above.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 46 16

   * - Offset
     - Register
     - Access
     - Fields (reset value)
     - Present
   * - 0x14
     - ``HOLD_CYCLES``
     - RW
     - [9:0] hold limit in ``mc_clk`` cycles, 256 to 1,023 (256). Bits
       31:10 read 0.
     - from ECO 1

A write of a value outside 256 to 1,023, including any value with one of
bits 31:10 set, is refused like a bad ``THRESHOLDS`` or ``WINDOW_CYCLES``
write. It takes its wait state, gets the two-cycle ERROR and changes
nothing. ``HOLD_CYCLES`` is configuration. It crosses to ``mc_clk`` with the
other configuration words, in the held word on ``hclk`` and the pending
word on ``mc_clk``. It is applied with the thresholds at the next window
start or when ``ENABLE`` rises, and after ``hresetn`` the register file
reads it back with the rest of the live configuration. At its reset value
the block behaves as release 1.1 does.

The timer of each subchannel has 10 bits. It acts when it reaches or passes
the applied ``HOLD_CYCLES`` and stops counting there, so a value lowered at
a window start below a running count acts in the first cycle after the
start in which the head is still held with the throttle high. The budget
stays at B = 4 per window.

The floor of 256 comes from two waits that normal requests cause. The first
is the victim round. With another request waiting behind a taken one, the
head is held from the take, and a scheduler at tRC spacing (38 cycles)
activates the four victims at about T + 5, T + 43, T + 81 and T + 119, where
T is the cycle of the take. The second is the read of a victim that misses
into a kept entry, D cycles (see `Throughput and miss entries`_), followed
by the longest fill wait. A fill's wait counts from the last cycle in which
it became ready, since a held fill that is ready again waits anew. Fills go
in turn from the fill pointer and every fill moves it past itself (see
`Miss handling`_), so a ready fill is passed only by the fills of entries
that lie between P and it, each at most once, ``MISS_ENTRIES`` - 1 in all.
In the other slots no fill goes, because an activate takes the macro of the
nearer candidate. Ordinary activates do so for at most W + 3 slots, because
each slot without a fill is a pass and the throttle then holds them back
(see `Starved fills`_). Victim activates pass the throttle, but the wait
that the limit must cover lies within one episode of a held head with the
throttle high. No request is taken in it, so only the V = 4 owed victims of
the last take come, beside the at most 3 ordinary activates that were legal
when the throttle rose. These 7 slots lie well within the W + 3 + V - 1 = 30
that the figure allows:

    fill wait = 2 (W + MISS_ENTRIES + 2 + V - 1) = 2 (24 + 32 + 5) = 122 cycles

Outside such an episode each victim activate can add a slot. The RTL asserts
the wait without the slots of victim activates, at most
W + ``MISS_ENTRIES`` + 2 = 58 read slots (``fill_wait_bounded``).

At the nominal latency of 120 cycles D is 133, and the read and the fill
wait take 133 + 122 = 255 cycles, the longer of the two waits. The two do
not add. The head is held by the second offer condition only while F - K
is below 4, and the victims' own misses take at most V entries, so once the
entries of the ordinary misses are free the condition holds again. The last
of those misses had its update stage at most 3 cycles after the take that
began the episode, and within the episode its fill waits at most
2 (31 + 7) = 76 cycles, so its entry is free well before the timer acts. A
fill of one of them that is held for room goes once the settled throttle
leaves it room, which it does while any entry is free beyond the
reservation and the activates in flight, and the takes of requests offered
without a reservation free further entries (see `Fills`_). A fill held for
the write port waits on another channel, which the timer is there to end.
Rounded up,
this gives the floor of 256, which is release 1.1's figure and lets the
write check test only that bits 9:8 are not both 0.

A smaller value is wrong. At 64 in the DDR5-6400 grade the timer releases
the owed victims at about T + 65. The third and fourth victims, at about
T + 81 and T + 119, are then protocol errors and are not counted, and this
happens to each of the first B requests of every window. Every value below
255 also lets a victim read of normal latency expire the timer and spend
the budget, as release 1.1 does at 900 MHz. A check of the floor alone
would pass 1,100, which the 10-bit field would keep as 76, so bits 31:10 are
checked as well.

For a table read latency of L ``mc_clk`` cycles a miss entry is held for
D = L + 13 cycles (3 to the port, L, and about 10 to the fill). The least
value is therefore

    HOLD_CYCLES >= D + 2 (W + MISS_ENTRIES + 5) = L + 135

and never below 256. A round trip of 150 ns gives 120 + 135 = 255, and so
256, at 800 MHz, and 148 + 122 = 270 at 900 MHz (L = 135). Software writes
320 in the DDR5-7200 grade before it sets ``ENABLE``, beside
``WINDOW_CYCLES`` = 28,800,000. That leaves 50 cycles for latency above
150 ns, so 320 covers table latencies up to 185 cycles (206 ns). The largest
value, 1,023, covers L up to 888 cycles.

Every figure that rests on the hold limit changes with it. With N the
applied ``HOLD_CYCLES``, the timer stands at 0 in the first cycle in which
the head is held with the throttle high, so the action comes in cycle N + 1
of that episode. The figures at both ends of the range are:

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Figure
     - Rule
     - N = 256
     - N = 1,023
   * - Cycle of the action in a held-head episode, a release of owed
       victims (finding C4) or a blind offer of a head held by the second
       or third offer condition (finding C2)
     - N + 1
     - 257 (321 ns at 800 MHz, 286 ns at 900 MHz)
     - 1,024 (1,280 ns at 800 MHz, 1,138 ns at 900 MHz)
   * - Held-head cycles before the budget is spent, per window and
       subchannel, and so before four blind requests break a loop across
       channels
     - at least 4 (N + 1)
     - 1,028
     - 4,096
   * - Table latency up to which a normal victim read spends no budget
     - N - 135
     - 121 cycles (151 ns at 800 MHz, 134 ns at 900 MHz)
     - 888 cycles (1,110 ns at 800 MHz, 987 ns at 900 MHz)
   * - Slack over a victim round at tRC spacing, fourth victim at about
       T + 119 at 800 MHz and T + 134 at 900 MHz
     - N - 119, N - 134
     - 137, 122
     - 904, 889
   * - Throttle per request in a burst with victims at tRC spacing (see
       `Mitigation queue`_)
     - one victim round
     - about 115 cycles
     - about 115 cycles
   * - Margin M (see `Fill margin and threshold setting`_)
     - J + 4 + B + 1
     - 16
     - 16
   * - Stall across channels under a scheduler that breaks the rules (see
       `Progress across channels`_), window of 24,000 cycles
     - ends at a window start, B blind offers in each window
     - 46,548 and 23,993 throttle cycles per subchannel, measured
     - not run, each window's four actions up to 3,068 cycles later
       (4 x 767)

The margin does not depend on N, because B caps the releases and blind
offers of a window at either end. The stall figures were measured at 256
only.

Deferred requests
^^^^^^^^^^^^^^^^^

Only the hit of a victim of a blind request defers a request, when it finds
no room in the queue and no free miss entry. The way keeps a count at or above ``ROW_THRESHOLD``, and RCC counts
saturate at 1023. The next activate of the row that hits queues the
request, an ordinary one within R and a reserved victim in its reserved
entry. Another blind victim can find no room and defer it again. A deferred
way that is evicted is written back with its count, or replaced by a request
for its row. The fill that fetches the row again then reaches
``ROW_THRESHOLD`` at once, and it queues the request or is held (see
`Fills`_), so the row's next miss ends the deferral.

Event counters
^^^^^^^^^^^^^^

Marked activates are tracked activates and count in counter 0 and in
counters 1 to 3 like any other. A miss or join that falls back counts in
counter 3, and so does a victim of a blind request that is not counted in
the tables. An unreserved victim's hit that hands its request to a miss
entry counts in counter 2. A fallback request, and the request that replaces a write-back,
count in counter 5 when the scheduler takes them like any request, and the
replaced write-back does not count in counter 4. Counter 6 counts every
cycle of the throttle. A marked activate that matches no owed victim counts
in counter 7. No counter tells fallback or blind requests apart, so software
cannot see how much of the margin a window has spent.

Progress across channels
^^^^^^^^^^^^^^^^^^^^^^^^

Within one window progress is certain: every owed victim can be activated
under the throttle, and the budget B breaks a wait on the other channel.
Progress without a window start needs two rules for the scheduler, which the
interface states under throughput. In every cycle in which the throttle
allows an ordinary activate, a waiting table access, an activate that a
table read or write of another tracker needs, goes ahead of every own
activate, victim activates included. Every offered request is taken in the
cycle in which it is offered.

The rules work through the short falls of the throttle. While a request
waits behind a taken one, the head is held and the throttle is high. Once
the last victim of the taken request has been activated, the next request
is offered, and if the queue is then below its low mark the throttle falls
for one cycle. The ordinary activate that this fall allows opens the other
tracker's table row, so that its reads return and free miss entries. A
victim activate issued in that cycle instead wastes the fall. A late take
lets the scheduler issue more ordinary activates before the throttle first
rises, and in a burst of rows at ``ROW_THRESHOLD`` - 1, every one of which
crosses the threshold, each of them queues one more request. Each taken
request's victims then queue about one request again, so the level reached
at the start holds through the burst. In the bench a take two cycles after
the offer left three requests queued behind the offered one, and the
throttle fell at each offer. A take three cycles after it left four, and the
throttle never fell. Takes one or two cycles late also stalled with longer
chains of rows (12 and 16 rows per aggressor). That was observed and not
traced, and no delay passed every shape, so the rule asks for takes at once.

With both rules the bench run ``table_stall`` passes at the design's
figures: twelve aggressors per tracker, each with eight steps two rows apart
at ``ROW_THRESHOLD`` - 1, and every victim a miss. Its reads return within
215 cycles and no blind request is used. The same traffic with 5, 6, 8,
10, 12 and 16 aggressors and 8 to 23 steps also passed.

A scheduler that breaks either rule can spend both trackers' blind budgets.
Each tracker then holds all its miss entries for reads that need the other
channel, its head is held for want of entries, and its throttle forbids the
activates that the other tracker's reads need. Only window starts move
them, each start letting B held requests through as blind requests, so the
stall ends at the first window start that finds at most B requests queued.
In the bench the stall formed with four to six requests queued and ended at
the first or the second window start after it:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Scheduler
     - Stall ends at
     - Throttle cycles per subchannel
   * - requests held at the port through the burst (``table_stall_held``)
     - second window start
     - 46,548
   * - takes at once, victims ahead of a waiting table access (5 aggressors)
     - first window start
     - 23,993

The figures are for a window of 24,000 cycles, and at the specification's
window the stall can last two whole refresh windows. The cross-channel
model deadlocks at its reduced scale even with both rules, on a trace that
breaks neither: with two miss entries and B = 2, one late own activate and
one victim take both entries, and two blind takes spend the budget (see
`Protocol models`_). Progress under the rules rests on the bench run alone.
Rows pre-charged to ``ROW_THRESHOLD`` - 1 along a bank can make victims
raise requests faster than the queue drains, and the third offer condition
can then fail in the same way. A window start does not end such a walk. It
lets B requests through, and their victims refill the queue, so the walk
outlasts window starts when victim activates alone bring rows to
``ROW_THRESHOLD``, as seen at ``GROUP_THRESHOLD`` 1 and ``ROW_THRESHOLD`` 3.
Every case costs throughput, not counts.

Window start and configuration
------------------------------

``window_ctrl`` counts ``mc_clk`` cycles while ``ENABLE`` is 1. A window
start begins in a cycle B, when the count reaches ``WINDOW_CYCLES`` and when
``ENABLE`` rises, which includes the configuration fetch after a reset of
``mc_clk`` with ``ENABLE`` = 1. The timer restarts in cycle B, so while
``ENABLE`` stays 1 the starts are exactly ``WINDOW_CYCLES`` apart. A change
of ``ENABLE`` during a sequence is looked at only after it, so ``ENABLE``
falling and rising within one sequence starts no second one.

One flop, ``clearing``, is ``STATUS.CLEARING``. The hold input of the two
slices is ``clearing`` or the condition that begins a start, so the throttle
flops, which load from it, rise at the same edge as ``clearing``. The
sequence is:

#. ``clearing`` and both throttles rise at the edge that ends cycle B.
#. After eight cycles of hold, ``window_ctrl`` waits for ``drained`` from
   both slices. A slice is drained when its intake holds no activate, its
   throttle was high in both previous cycles so that no legal activate can
   still arrive, and no activate or fill is in its GCT or RCC pipeline.
   Miss entries may still be outstanding. Marked activates are ignored from
   cycle B while ``hold`` is high, so they never delay the drain.
#. A one-cycle clear pulse, in cycle B + 10, empties the forwarding
   registers, makes every miss entry stale, clears the owed victims and the
   used budget of blind requests and releases, and starts the sweep.
#. The sweep writes zeros from the GCT write register to all four GCT
   macros at once, one word a cycle. In the first 64 of these cycles both
   RCC macros of each slice write every word with every way invalid and its
   LRU rank equal to its way index. The other way fields carry no meaning.
#. In the apply cycle the event counters clear, the pending configuration
   (thresholds, ``TABLE_BASE``, ``WINDOW_CYCLES`` and, from ECO 1,
   ``HOLD_CYCLES``) becomes the applied one
   and the window number increases by one, all at the edge at which
   ``clearing`` falls.
#. The throttles fall one cycle after ``clearing``.

No activate reads a macro during the sweep, so every macro can write in
every cycle. The last legal activate is at the port in cycle B + 2 and
leaves its update stage by cycle B + 7, within the eight hold cycles, so the
drain always ends at once and the sequence has a fixed length:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Hold before ``drained`` is sampled
     - 8
   * - Drain
     - 1
   * - Clear pulse
     - 1
   * - GCT sweep (RCC invalidation in its first cycles)
     - 256
   * - Sweep done
     - 1
   * - Apply
     - 1
   * - ``clearing`` high in all
     - 268

``clearing`` is therefore high in cycles B + 1 to B + 268 and the throttles
in cycles B + 1 to B + 269. That is 0.001% of a 32 ms window, and 26% of
the smallest legal window of 1,024 cycles, so throughput is measured away
from window starts.

Pending refresh requests and queued writes survive the sequence. Dirty ways
are not written back, because their counts belong to the old window. A
request can be offered and taken during the sequence, and one taken after
the clear pulse owes its victims into the new window. Its marked activates
are ignored until ``hold`` falls at the end of cycle B + 268 but clear their
owed bits. The pulse clears the owed bits of an earlier request so that no
stale reservation or held head outlives the window. A scheduler that
activates those victims after the sequence gets protocol errors, so it must
finish a request's victims promptly, as the integration notes require under
scheduler rules.

Thresholds, ``TABLE_BASE``, ``WINDOW_CYCLES`` and ``HOLD_CYCLES`` change
only at a window start. A group threshold lowered in mid-window would start
rows below their true count, and a new table base in mid-window would send
fills to a table that misses the window's write-backs. The ``WINDOW_CYCLES``
applied at a start sets the length of the window that the start opens. The
core keeps the last configuration it has taken as its pending configuration
and copies it to the applied one in the apply cycle.

The table port forms each address with the ``TABLE_BASE`` in force when it
loads its output register. Write-backs still queued at a start that changes
``TABLE_BASE`` therefore go to the new table, where they carry the old
window number and read back as ``GROUP_THRESHOLD``.

Start of tracking
^^^^^^^^^^^^^^^^^

Tracking needs ``ENABLE`` = 1 and a sweep completed since ``ENABLE`` last
rose. ``window_ctrl`` keeps a flag that the apply cycle sets and that reset
clears, as does every cycle with ``ENABLE`` = 0 outside a sequence. The
``tracking`` signal of the slices is ``ENABLE`` and this flag.

At a start from the timer the flag stays set. The activates sampled at the
end of cycles B to B + 2, which the throttle rule still allows, are tracked
into the ending window and their counts are swept.

At a start caused by a rise of ``ENABLE``, the configuration fetch after a
reset of ``mc_clk`` with ``ENABLE`` = 1 included, tracking begins in cycle
B + 269, after ``clearing`` has fallen. Activates sampled at the end of
cycles B to B + 268 are ignored, so they are neither counted nor protocol
errors. Those sampled at the end of cycles B + 269 and B + 270 are protocol
errors under the throttle rule, and the first activate that can be tracked
is sampled at the end of cycle B + 271.

No activate is therefore taken into a slice before the macros have been
swept, and none reads a word left from power-up or from before a reset of
``mc_clk``. A four-state simulation sees no unknown read data from the
macros.

Configuration and status crossings
----------------------------------

The register file on ``hclk`` sends the configuration to the core as held
words qualified by a request toggle. It sends them when register-file-valid
is high, the previous send has been acknowledged, and there is something to
send: a configuration write, a pending protocol-error clear, a fetch request
of the core, or the re-send that follows a read-back. The held words change
only when a send starts. The clear of ``STATUS.PROTOCOL_ERROR`` travels as a
flag in these words, so a STATUS write waits for a free path like a
configuration write. A new protocol error in the cycle of the clear wins.

On ``mc_clk`` the toggle passes a two-flop synchroniser and two more
stages. The core takes the words when the toggle differs from its
acknowledge while it sees register-file-valid high, and it copies the toggle
into the acknowledge in every cycle. The two extra stages make a toggle that
``hresetn`` flipped arrive after register-file-valid is seen low, so it is
acknowledged and not taken. The core's ``ENABLE`` changes at the edge of
the take.

A STATUS or counter read starts a snapshot only when the register slave
sees core-ready, the previous snapshot has been acknowledged and no
configuration send is unacknowledged. A STATUS read after a
write-one-to-clear therefore sees the clear. The core captures the selected
value at one edge and toggles its acknowledge. Core-ready is the
synchronised inverse of ``clearing``. The acknowledge passes two more stages
than core-ready, so an acknowledge caused by a reset of the core never
arrives before the register slave sees the core not ready. A read that
starts or waits while core-ready is low ends at once, a counter read with
ERROR and a STATUS read with CLEARING = 1.

The toggle synchronisers, their extra stages, the acknowledges and the data
registers that cross have no reset. Each handshake keeps following its
sender through a reset of either domain, so it restarts with equal toggles
and never stalls the bus. Every event pulse is registered once more before
it is counted. The wait states that all this gives at the bus are stated in
the interface document.

Fill margin and threshold setting
---------------------------------

A fill adds its pending count before it compares the count with
``ROW_THRESHOLD``. A row can therefore pass the threshold by the activates
that join its miss entry while the entry waits for its response, for a
cache slot or for room. Activates to one row are at least tRC apart (about
48 ns, 38 cycles), so at the nominal table latency and the longest fill
wait, 133 + 122 = 255 cycles, about seven join. The join cap bounds the
number whatever the table latency, and the other sources of late or
uncounted activates are bounded by the rules of `Throttle and reserve`_:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Source
     - Activates
     - Bound
   * - Joins to one miss entry beyond the allocating activate
     - J = 7
     - the join cap, whose fallback request covers the row
   * - Activates that meet a deferred request, the hit that queues it or the
       miss whose fill does
     - 4
     - one per deferral, and only the hit of a blind request's victim
       defers, with no miss entry free
   * - Blind requests and releases, one uncounted or late activate of a row
       each
     - 4
     - B per window
   * - Victim activate ignored during a window start
     - 1
     - one request's victims per start
   * - Joins that find an entry at its cap with no queue room, from victims
       of requests offered without a reservation
     - not bounded by a figure
     - one per such request taken while the entry waits

A fill is held only with the queue at most one entry above its low mark,
and a blind victim's hit defers only at the low mark, when the throttle
holds ordinary activates back. A
fill that goes under the settled throttle only adds its request earlier. The joins of
a held fill count in J, since the cap bounds the pending count however long
the fill waits. A row is a victim of a request at most once, so each blind
request or release costs a row at most one activate, and only the B blind
requests of a window can defer a request. An unreserved victim's hit that
hands its request to a miss entry adds no activate, since its fill queues
the request whatever the count.

The last row needs a row's entry at its cap, with 1 + J activates of the row
counted while the entry waits, under a settled throttle with the queue
full. The entry then owes a request, which its fill queues, and the row's
further activates from victims of requests offered without a reservation
pass uncounted until the fill. Those requests are for the row's four
neighbours, each of which needs a count at ``ROW_THRESHOLD`` or an entry at
its cap again for each further request, and they come at most one per victim
round of about 115 cycles. No figure is derived for them, and no run has
met the case. The margin of the other sources is

    M = J + 4 + 4 + 1 = 16

activates. Counts restart at a window start that is not aligned with the
DRAM's own refresh of the victim rows. An aggressor can place just under
``ROW_THRESHOLD`` + M activates before a window start and as many after it,
within one refresh interval of its victims, and get no request. Software
must therefore set

    ROW_THRESHOLD <= N_flip / 2 - M

where N_flip is the flip threshold of the DRAM in activates per refresh
window. The reset value of 256 suits a flip threshold of 544 or more. The
rule also covers a fill that still waits at a window start, as explained
under `Protocol models`_. The integration notes repeat the rule for
software.

Resets
------

``mc_rst_n`` and ``hresetn`` are asserted asynchronously and released
through a ``reset_sync`` in their own domain, whose output is the raw input
when ``test_mode`` = 1. Each domain leaves reset at the second rising edge of
its clock after its reset pin rises. All other flops reset synchronously
from the synchronised reset, because ASAP7 has no scan flop with an
asynchronous reset. The outcome at the ports of each reset alone, of both in
either order and of an access just after each is given in the interface
document. This section gives the mechanism.

A reset of ``mc_clk`` alone clears every queue, miss entry, counter, the
sticky protocol error and the window number, and leaves the register file
running. Configuration sends are acknowledged during the reset and not
taken. After release the core waits for a synchronised register-file-valid
and then toggles a fetch request, and the register file answers with a
send of its contents. Any take after the reset counts as the fetch. If
``ENABLE`` is 1 a window start follows at once, which also clears the
macros, and tracking begins as described under `Start of tracking`_. If
``ENABLE`` is 0 the macros are neither swept nor read until it rises. The
RCT keeps its contents through the reset. Old entries can carry the same
window number as the new windows, which only over-counts. The integrator
resets the table port's far side with ``mc_rst_n``, so no response to a
read from before the reset arrives after it.

A reset of ``hclk`` drops register-file-valid, and the core stops taking
configuration once it sees it low. What follows depends on a core-running
flag, which the ``mc_clk`` domain clears in reset and sets at its first edge
out of reset. The register slave sees it through a synchroniser without a
reset, so its view is already valid when the ``hclk`` domain leaves reset.

With the flag high, the register file waits 16 ``hclk`` cycles after
release, so that the core has seen register-file-valid low, and then raises
a read-back request level. The core answers only while it sees
register-file-valid low, with its pending configuration and a flag that says
whether it has one. The register file loads the answer if the flag is set
and keeps its reset values otherwise. It then raises register-file-valid and
re-sends its contents. AHB transfers wait for register-file-valid, so a
write just after the reset cannot be overwritten by the read-back. Tracking,
the counters, the window number and the sticky protocol error are on
``mc_clk`` and are not touched.

With the flag low when the domain leaves reset, or falling before an answer
has been loaded, the register file drops its request, keeps its reset values
and raises register-file-valid at once. A core in reset cannot answer, and
it fetches the register file's contents when it leaves reset in any case, so
neither side waits for the other and both end with the same configuration.
This is the normal case at power-on, where firmware configures the block
before it releases ``mc_rst_n``.

The reset synchroniser keeps the register slave in reset for two edges after
``hresetn`` rises, or three when its first stage resolves late, and an
AHB-Lite master reset by ``hresetn`` can present its first transfer at the
first of them. The slave's state, transfer kind, word and ``hreadyout``
flops therefore load from the bus at the edges of the reset instead of a
fixed value. Two flops without reset sample the bus at every edge, and while
either saw a transfer at one of the two edges before, the reset keeps the
transfer's state and ``hreadyout`` low. A transfer sampled at any of the
last reset edges is so left waiting for register-file-valid and completes
like any other. One sampled earlier in the reset, which only a master that
breaks the reset rule can present, gets three wait states and is dropped. An
idle bus gives ``hreadyout`` high, ``hresp`` 0 and ``hrdata`` 0 from the
third edge of the reset, whatever the state before it.

The register slave reads a synchronised core-ready that is low while the
core is in reset, fetching its configuration or in a window-start sequence.
Counter and STATUS reads decide from it whether to start a snapshot, so no
read waits for an answer that cannot come.

Protocol models
---------------

The miss handling and its ordering are checked with three Murphi models.
``make model`` runs them with rumur at four threads. A run fails on a
violated invariant, on an error raised by a rule, on a cover that is never
reached, and in the message model and the cross-channel model on a state
from which the trackers cannot drain. These runs are not part of CI.

The message model holds one slice as atomic messages: activates, miss
entries, the write queue, the table port with a far side that completes
requests in any order the contract allows, the refresh queue, the throttle
reserve and window starts. It is cut to the smallest size at which requests
collide:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Model size
   * - Rows
     - one group of two rows, ``GROUP_THRESHOLD`` 1, ``ROW_THRESHOLD`` 3
   * - Miss entries, write queue, refresh queue
     - two each, reserve of one
   * - Table operations in flight
     - two
   * - Window numbers
     - mod 2, table contents at reset arbitrary
   * - Activates to a row between its requests
     - at most three

It checks that the count in a way, in an entry or in the table always
covers the row's activates since its last request, that no row has two
holders, that no read overtakes a write to its entry, that no refresh
request is lost, that a tag is reused only after its response, and that
from every state the tracker drains once the scheduler is quiet. It leaves
out the miss entries in the throttle (an activate that would need a third
entry is not sent), victims within the group and LRU (ways are kept per
row, and other groups' fills evict them), the second slice with its round
robin, counts near 1023 and the request payload.

The pipeline model follows one slice cycle by cycle with both RCC macros and
one GCT word, their read and write cycles, the forwarding registers, fills
and the sweep. Two rows of one group share a set word of two ways on RCC
macro 0 with a row of another group, so that fills find their ways taken and
evict by LRU, and macro 1 carries other groups' activates. The group
threshold is 2, counts saturate at 3, there are two miss entries, and every
fill fetches a count of ``GROUP_THRESHOLD``. A reference applies each
operation whole and in order. Every lookup must see the reference's word
and group count and make its choice of hit, join or new entry, and no macro
may be read and written in one cycle. The model leaves out slot alignment
in the intake, ``ROW_THRESHOLD`` and requests, dirty bits, the write queue,
the table read, the second GCT macro and other groups' rows in the GCT. It
runs with the RCC written in the update stage, as built, and again with the
write two cycles later, in cycle I + 5.

The cross-channel model checks the throttle change of `Activates that the
throttle must not hold back`_, which is not built yet. It holds two trackers
whose tables lie in each other's channels. Every table read and write of one
tracker completes only when the other channel's scheduler has issued an
activate for it, and that activate obeys the host's throttle and is tracked
by the host like any activate. Each scheduler also issues its own
activates, takes one request at a time and activates its victim before it
takes the next. Counts are abstracted, so every activate may hit, reach
``ROW_THRESHOLD``, miss or split, and every fill may be plain, reach the
threshold or evict a dirty way. Window starts can come at any time. From
the moment the schedulers go quiet, activates hit and fills are plain, which
keeps the drain short.

The model follows the rules of the change at one victim per request:

* the throttle is ``queue_low`` or a held head, ``queue_low`` counting the
  entries reserved for owed and in-flight victims,
* a marked activate is issued, which clears its owed bit, and updated in a
  later step, where it takes its miss entry or its reserved queue entry,
* the second offer condition and the entries that ordinary misses leave
  free both subtract the marked activates in flight,
* a join that would pass 1 + J queues a fallback request and restarts the
  entry's count,
* owed bits clear at every window start and while tracking is disabled, and
  the hold timer may release them or offer the head blind within the budget
  B,
* a marked activate whose bit has cleared is a protocol error and is not
  counted,
* the scheduler may keep the rule for progress across channels, in the
  order of its steps: it takes a normally offered request before any other
  step of its own, and a waiting table access goes ahead of every own
  activate, victims included, whenever its throttle allows an ordinary
  activate.

The model has no time, so "promptly" is the order of the scheduler's
steps, and the hold timer is a step that may come at any moment. In the copy
that checks the rule the timer acts only once the tracker has no marked
activate before its update stage and no victim owed, and no table access
that a throttle allows is waiting. Each of these takes a few cycles in a
scheduler that keeps the rule and does not idle, against the timer's limit
of at least 256.
The restriction only removes timer steps, so a trace that ends with both
budgets spent is also a trace of the model with the timer free. Under it no
release comes, because the owed victim is always activated first.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Design
     - Model
   * - Miss entries, of them kept for victims
     - 32, 4
     - 2, 1
   * - Mitigation queue
     - 8 + V = 12
     - R + V + 2 = 4, or 3 with two trackers
   * - Write queue, reserve R, victims V
     - 8, 3, 4
     - 1, 1, 1
   * - Joins J, blind budget B
     - 7, 4
     - 2, R + 1 = 2
   * - Marked activates in flight
     - up to 2
     - 2, or 1 with two trackers
   * - Rows per tracker
     - all
     - 2, each the other's victim

The queue is scaled as the design's: the rules as built throttle a queue of
three at R free, and the change adds V entries, so one tracker has four and
throttles with three requests queued against two. The two-tracker copies
keep a queue of three and one marked activate in flight, because with four
and two the search had passed 27 million states after 25 minutes without
ending.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Copy
     - Changes
     - Must
   * - ``cross_channel``
     - two trackers, window starts at any time, schedulers and hold timer
       free
     - pass
   * - ``table_first``
     - two trackers whose schedulers keep the rule, the hold timer acting
       only as above, no window start once the schedulers are quiet
     - pass
   * - ``victim_counts``
     - one tracker whose far side answers at any time or never, with counts
       and with tracking disabled and enabled at any time, scheduler and hold
       timer free
     - pass
   * - ``cross_channel_present``
     - two trackers, the rules as built, schedulers keeping the rule
     - fail on the drain
   * - ``table_first_off``
     - ``table_first`` with the schedulers and the hold timer free
     - fail on a deadlock
   * - ``join_cap_off``
     - ``victim_counts`` without the join cap
     - fail on ``joins passed 1 + J``
   * - ``flight_count_off``
     - ``victim_counts`` without the count of marked activates in flight
     - fail on ``no free miss entry``
   * - ``owed_clear_off``
     - ``victim_counts`` without the clearing of owed bits
     - fail on the drain

Every copy checks that no request is lost and that a normally offered
victim finds a miss entry. With counts, each row carries the activates that
no count or request covers in time, from blind requests and releases, from
requests they defer and from victims ignored or dropped around a window
start. A push of the row's request or a window start clears it, and it must
never pass B + 1 = 3. Each miss entry carries its pending count, which must
never pass 1 + J while the far side may hold the read for ever. The drain
check asks that from every state, once the schedulers are quiet, all reads
and writes complete, no victim is owed or due and the queues are empty. In
``victim_counts`` it is a liveness property. Over two trackers its proof
ran at about 1,250 states a second against 2.5 million open ones, so the
two-tracker copies use the deadlock check instead. Without window starts every step of the quiet schedulers
takes work away (a request, a victim, an entry, a write or a budget use),
so a state from which the trackers cannot drain is a state in which no step
is possible, and ``table_first`` finds it as a deadlock. With window starts
at any time this argument fails, so ``cross_channel`` checks safety and the
covers only.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - States
     - Time
   * - Message model
     - 6,839,980
     - 98 s
   * - Pipeline model, RCC write in I + 3
     - 109,628
     - 3 s
   * - Pipeline model, RCC write in I + 5
     - 705,016
     - 14 s
   * - ``cross_channel``
     - 5,216,862
     - 275 s
   * - ``table_first``
     - fails on a deadlock after 1,743,748
     - 74 s
   * - ``victim_counts``
     - 714,528
     - 18 s
   * - ``cross_channel_present``
     - fails, as it must, after 10,732
     - 2 s
   * - ``table_first_off``
     - fails, as it must, after 3,076,438
     - 119 s
   * - ``join_cap_off``
     - fails, as it must, after 336
     - under 1 s
   * - ``flight_count_off``
     - fails, as it must, after 10,424
     - under 1 s
   * - ``owed_clear_off``
     - fails, as it must, after 688,224
     - 25 s

The counts are from four threads, and for a run that stops on an error
they vary from run to run. Generating and compiling the eleven verifiers
takes about three minutes more, so ``make model`` takes 13 minutes.
Every other run passes or fails as it must and reaches every cover, and
``make model`` fails on ``table_first`` alone.

``table_first`` is a listed miss. With the whole rule, prompt takes and
the strict table-first order, and with the hold timer restricted as above,
the two trackers still stop without a window start. The trace keeps every
step of the rule. Shortened, as tracker 0 goes, tracker 1 reaching the same
state by a similar path::

    deadlock
    activate          each scheduler raises a request and a miss or a
                      write-back that waits in the other channel
    take request      each takes its request at once, serving the other's
    table read        table access first, which raises a request of its own
    activate          a late own activate misses, and the victim update
    victim update     misses into the kept entry, so both entries wait in
                      the other channel, whose throttle is high
    take request      the hold timer offers the head blind (budget 1)
    victim update     the blind victim raises a request, and with no table
    activate          access waiting the scheduler spends its late activate
                      on another
    take request      second blind take (budget 2), its victim hits
    schedulers quiet  both throttles high (head held for miss entries), one
                      request queued and both entries waiting on each side

The stall comes from the model's scale and its counts, not from a step
that breaks the rule. Two miss entries are filled by one ordinary miss and
one victim, the budget is two, and with counts abstracted every own
activate may raise a request, so two blind takes bring in as many requests
as they remove. At the design's figures the bench run ``table_stall``
stalls only when a scheduler holds its request port or puts a victim ahead
of a waiting table access, and passes with both parts of the rule.

The same copy with the hold timer free stops after 3,640,675 states (155 s).
On the earlier reading of the rule, with a table access first only after
the throttle falls and no prompt take, it stopped after 5,002,486 states
(236 s), with table accesses ahead of every ordinary activate but not of
victims after 4,481,482 states (207 s), and without the held head in the
throttle after 6,786,336 states (301 s). No request or entry is lost in any
of them. That a window start ends the stall is checked with one tracker
only, in ``victim_counts``. The trace is also one of the copies without the
prompt take or without the strict order, and ends in the same deadlock
there, so they are not run by ``make model``. Run once, they stopped after
1,879,163 and 3,871,687 states.

The rules as built fail as before: a victim that obeys the throttle of its
own tracker waits for ever while the other tracker's read waits for an
activate in its channel. Without the join cap, an entry whose read the far
side holds collects a fourth pending activate after 357 states. Without the
count of marked activates in flight, a victim still before its update stage
lets the next request be offered against the one kept entry, and the next
victim finds none. Without the clearing of owed bits, a victim activated
while tracking is disabled is ignored, its bit stays, and no request is
offered again.

A marked activate whose bit was cleared by a window start or a release is a
protocol error under the rules and is dropped without being counted. The
model reaches that state in every copy with victims, so a scheduler that
still refreshes the victims of a request after a window start will set the
sticky protocol error in normal operation. The model counts such an
activate in the row's allowance and finds it within B + 1.

The model does not show finding C2: ``victim_counts`` also passes without
the held head, and ``table_first`` on the earlier reading of the rule
stopped on the same deadlock, because the model has no time and a blind
offer may come at any moment. It leaves out time, so the hold limit and the
margins are derived above rather than checked. It leaves out ordinary
activates in flight, which take their resource at once, so the third offer
condition is trivial at V = 1, and the order of reads and writes to one row,
the RCC ways and LRU, the second slice, more than one victim per request and
the walk of fallback requests along a bank, which two rows cannot show
because any victim may hit. The margin of 16 is not checked at its size. The
model checks the join bound at J = 2 and the allowance at B + 1 = 3.

In the pipeline model, with the RCC written in the update stage, one
forwarding slot is enough, and with the write in I + 5 two are needed. In
both the written word must stay in its forwarding register for one cycle
after the macro write, because the next slot on the macro reads it one cycle
before that write. The RCC update register and the GCT write register hold
it so, and the GCT needs one slot.

The models hold only with these rules, which the RTL follows:

#. A fill adds its pending count in its lookup stage, and its entry stops
   matching at the end of its update stage. Adding the count in the update
   stage also passes. With the RCC written in I + 5, a fill that adds its
   count in that cycle loses a count.
#. Joins and new entries are registered by the end of the activate's update
   stage. One cycle later fails.
#. With the RCC written in I + 5, the entry could keep matching until that
   cycle only if a hit on the forwarded fill won over the entry match. The
   pipeline as built writes in the update stage, so this does not arise.
#. A lookup takes the word of the youngest older operation within the
   forwarding depth that writes it, and passes over operations that write
   nothing. An RCC miss writes nothing to its set word, not even the LRU
   ranks.
#. A fill never finds its own row in the set in either model, so an
   assertion on that path is enough.
#. The drain before the sweep includes the RCC write stage. Otherwise a
   late write brings back a way that the sweep has invalidated.
#. At a window start, an entry whose response has come but whose fill has
   not issued, for want of a slot or of queue room, is freed with its
   count. No count of the new window is lost. If the fill had reached
   ``ROW_THRESHOLD``, its refresh request is lost. Counts never fall below
   the true number, so the row had fewer than ``ROW_THRESHOLD`` activates
   since its last request when its entry was taken, and at most M joined
   it afterwards. It thus went just under ``ROW_THRESHOLD`` + M activates
   without a request before the window start. The software rule under
   `Fill margin and threshold setting`_ already allows for exactly that
   case, so it covers this one unchanged.
#. A read is outstanding from the edge at which the slice loads it into its
   read request register, because an offered read is never withdrawn. At a
   window start only the entries whose read has not been loaded are freed
   at once.
#. The way placed by a fresh split is written clean, so evicting it writes
   nothing. A later fill of the row can then read an aliased entry of the
   current window number, and the floor of ``GROUP_THRESHOLD`` on a
   current-window stored count keeps its count high enough.

A copy of a model with rule 1, 2, 6, 8 or 9 broken fails, and so does one
with a forwarding slot removed or the RCC written in the cycle after the
update stage.

Performance
-----------

Throughput and miss entries
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each slice takes one activate every two cycles. In the workload of the
throughput figure every activate goes to a split group and one in eight
misses, so a miss arrives every 16 cycles. A miss entry is held for

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Allocation to read at the port
     - 3
   * - Table read latency
     - 120
   * - Response register, lane select, base, wait for a free macro slot,
       fill read and write
     - about 10
   * - Total D
     - about 133

By Little's law the entries in use average D / 16 = 8.3, so with misses
spread evenly at most 9 are in use. Ordinary misses take entries while more
than four are free, which gives 9 + 4 + 1 = 14 entries with the slot wait
of about 10 cycles. The macro of each activate is random, however, and runs
of activates on one macro lengthen the wait for a free slot, the more so
since a slot whose activate takes the nearer candidate's macro carries no
fill. Workload runs on the ECO 2 RTL with random seeds throttled at 14
entries (7 of 40 seeds, with fallbacks) and at none of 120 seeds at 16 and
196 at 32, so the figure holds from 16 entries. At
32 entries up to 28 can be in use by ordinary misses, which leaves 19 for
unevenness, and the fallback never fires. In general the sustainable miss
rate per activate is 2 (``MISS_ENTRIES`` - 5) / D. This keeps one entry for
the wait for a free macro slot, as 9 + 4 + 1 does, and gives 0.41 at 32 entries against the 0.125 of the figure, and about one
miss in 22 activates at 8 entries. Above it, misses fall back to refresh
requests, which the scheduler pays for with victim activates and, once the
queue runs low, with throttle cycles. Just above the rate, the victims of
the first fallbacks miss into the kept entries and cause more fallbacks, so
the throttle rises steeply. With 8 entries, traffic at one miss in 22 and in
23 ran with no fallback and no throttle. The workload raises no
refresh requests and its write-backs leave at the rate they arrive, so the
queue part of the throttle and the write-queue rules never act, and the
throttle-cycle count stays 0. The derivation at 900 MHz is under `Miss
entries at 900 MHz`_.

Mitigation queue
^^^^^^^^^^^^^^^^

The queue throttles on its free entries when six requests wait with no
victim owed (queue and request register together, 12 - (R + V - 1)), and
with fewer while the victims of a normal request are owed, one fewer for
each. It also throttles while its head is held. With a request waiting
behind a taken one, that is the case until the taken request's victims have
been activated, so a burst of requests throttles the subchannel for about
one victim round, three tRC or about 115 cycles, per request. A scheduler
that refreshes victims back to back shortens this to the eight cycles of
four marked activates. Requests come from rows that reach
``ROW_THRESHOLD``, from fallbacks and from evictions that find the write
queue full, none of which occurs in the workload.

Cache macro balance
^^^^^^^^^^^^^^^^^^^

Each RCC macro gives one read and one write per slot. An activate always
uses its RCC macro, and a fill can use a macro only in a slot whose activate
leaves it free. If a fraction f of the activates falls on one macro and a
fraction m of them misses, that macro needs f slots for activates and f m
slots for fills in every slot, so

    f + f m <= 1, or f <= 1 / (1 + m)

which at m = 1/8 gives f <= 8/9. This is the capacity of a macro, not a
bound for throughput without throttle. A pass counter clears only when its
macro has no fill ready, so the passes of back-to-back fills add up at any
share well above one half. The throughput figure holds for the workload in
which the macro of each activate is either one with equal chance, and
traffic that favours one macro can be throttled, with nothing lost. Were the
macro chosen by ``row[0]``,
double-sided traffic would put every activate on one macro (f = 1), and
seven hits and a miss would need 17 accesses in 16 cycles. With
``s[0] XOR s[1]`` rows two apart use different macros, and the condition
holds for the patterns that hammer neighbours. Above 8/9 the fills of the
busier macro wait until a pass counter reaches W and raises the throttle,
even when a single entry is in use. No count is lost, and the wait is
bounded as the fill margin assumes.

Table port load
^^^^^^^^^^^^^^^

The table port loads a read into its output register only when the register
is empty, so it takes at most one read every two cycles, and likewise one
write. In the same workload each slice issues one read per miss, one every
16 cycles, and at most one write-back per fill, as each fill evicts at most
one dirty way. The two slices together use a quarter of the read channel and
at most a quarter of the write channel. Round robin gives each slice at
least half of each channel, so no queue builds up at the port.

Hit latency
^^^^^^^^^^^

On a hit that reaches ``ROW_THRESHOLD`` the request is pushed in the update
stage, the request register loads at the end of cycle I + 4 and
``trrN_valid`` is high in cycle I + 5. That is cycle 6 after the port cycle,
or 7 when the intake holds the activate, against a limit of 8. The offer
conditions hold at once when the queue is empty, no victim is owed and the
miss entries are not at their kept four.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``mc_clk`` 1.25 ns (1.111 ns in the DDR5-7200 grade), ``hclk``
       2.0 ns
   * - shift
     - 1
     - 1
     - both 10 ns

Scan is mux-D. Every flop except the synchronisers' first stages is in one
of 16 chains. Chains 0 to 14 hold the ``mc_clk`` flops, balanced to within
one flop, and chain 15 holds the ``hclk`` flops. No chain crosses a clock
domain, and since the first stages are not scanned no chain ends on one.
``test_mode`` bypasses the reset synchronisers so that the resets are
controllable in test. The clock gates take ``scan_en`` on the ICG cell's SE
pin, so every gated flop is clocked during shift. The scan ports are in the
RTL with ``scan_out`` tied low until the chains are stitched after the
first placement.

Floorplan
---------

Size
^^^^

The die is a rectangle about twice as wide as high, sized so that cells,
taps and macros fill 52% of the core at the start. The first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um\ :sup:`2`)
   * - 4 fakeram_256x128, 16.72 x 84 um
     - 5,618
   * - 4 fakeram7_64x256, 33.25 x 46.8 um
     - 6,224
   * - 52,000 cells at about 0.125 um\ :sup:`2` each (estimate)
     - 6,500
   * - Total
     - 18,342
   * - Core at 52%
     - 35,273

With width 2H, 2H\ :sup:`2` = 35,273 um\ :sup:`2` gives H = 133 um and a
core of about 266 x 133 um. The cell area of the first synthesis replaces
the estimate. The synthesis of the RTL as first frozen (df9faa9) gave
31,006 cells of 4,916 um\ :sup:`2`, and with 159 um\ :sup:`2` of taps and
end caps the fixed outline is as below. The throttle change and the fetch
fix bring synthesis to about 31,450 cells on the same outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 257.6 x 129.9 um, origin at the south-west corner
   * - Core
     - 255.42 x 127.71 um, from (1.08, 1.08) um
       (4,730 sites of 0.054 um, 473 rows of 0.27 um)
   * - Starting utilization
     - 51.86%, (4,916 + 159 + 11,842) / 32,620 um\ :sup:`2`

The height puts the keep-out's lower edge in the middle of a row. With the
edge 0.011 um above a row's rail, the grid generator cut that rail short of
the keep-out and left an end cap without ground.

The starting figure is measured by ``make check-cells`` on the placed
database. Padding, described
below, takes two sites beside each cell with six or more pins. If 40% of the
cells are padded this is about 600 um\ :sup:`2`, which fits in the 48% left
free.

The north-east corner, 18 x 18 um, is kept out for the chip's process and
thermal monitor. It has a placement blockage and routing blockages on M1 to
M7. Power straps may cross it.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Room
   * - west
     - activates, throttles, refresh requests
     - 234
     - 124 um (2 to 126 um up the edge), 0.53 um a pin
   * - south
     - table port
     - 228
     - 78 um between the sc0 macro pairs, 0.34 um a pin
   * - north
     - AHB-Lite, clocks, resets, scan
     - 152
     - 248 um beside the keep-out

On the west edge the sc0 pins lie low and the sc1 pins high, beside their
slices.

Macros
^^^^^^

The macros are not rotated, because all their pins lie on one M4 edge. Each
pair faces a datapath channel. The left macro is mirrored (MY, pins east)
and the right one is R0 (pins west).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Macros
     - Place (first proposal)
   * - sc0 GCT pair, 2 x 16.72 x 84 um, 18 um channel
     - south edge, x 40 to 92
   * - sc1 GCT pair
     - north edge, x 96 to 148
   * - sc0 RCC pair, 2 x 33.25 x 46.8 um, 29.5 um channel
     - south edge, x 170 to 266
   * - sc1 RCC pair
     - north edge, x 152 to 248, against the keep-out

The placement follows the data flow. Intake, mitigation queues and throttle
logic sit in the 40 um west column near their pins, sc0 low and sc1 high.
Activates go east to the GCT pairs and the RCC pairs. The RCC read
registers sit at the mouth of each RCC channel, where the 512 read flops
and the hold buffers of the 528 macro inputs of a pair have room. The miss
units and ``table_port`` sit in the 39 um band between the RCC pairs and
south of the sc1 GCT pair, close to the table pins on the south edge
between the sc0 pairs. The register slave and the crossings sit in the
north-west near the AHB pins. The coordinates are a start, to be set from
the first placement's congestion map and worst paths.

Manufacturability rules
^^^^^^^^^^^^^^^^^^^^^^^

Signals route on M2 to M7, with M1 for pin access. M8 and M9 carry power
only. The chip adds three rules:

* Clock trunks, from the root through the clock gates to the last buffer
  level above the flops, route on M6 and M7 apart from pin access.
* Every cell with six or more LEF pins, supply pins counted, has one site of
  padding on each side, where no cell other than a filler may stand. Scan
  flops, the ICG cell and gates with three or more inputs are among them.
* One track in four on M6 and on M7 (pitch 64 nm, so one every 256 nm) is
  reserved for chip routing, and no shape, power included, lies on it. M6
  straps and their via landings fit between reserved tracks.

A build-time script derives the reserved tracks, the trunk layers and the
padding list from the kit's technology LEF and cell LEFs. It only adds
restrictions. A check on the routed database reports trunk wire off M6 and
M7 outside pin access, shapes on reserved tracks and padding violations,
and each count must be zero.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``mc_clk``
     - 1.25 ns (func), 1.111 ns (func, DDR5-7200), 10 ns (shift)
     - 40 ps, 10 ps
     - everything but the register slave
   * - ``hclk``
     - 2.0 ns (func), 10 ns (shift)
     - 60 ps, 10 ps
     - ``ahb_regs`` and its side of ``cfg_cdc``

The two clocks are asynchronous. The crossings are the configuration (held
words qualified by a toggle synchroniser), the counter and STATUS snapshot
(request and acknowledge toggles, held data), the read-back and fetch
handshakes, register-file-valid, core-ready, core-running and the resets.
Every crossing path has a maximum delay of one ``mc_clk`` period, 1.25 ns, so
held data is stable before its toggle arrives. The DDR5-7200 grade bounds
the crossing paths and the reset release to its own period, 1.111 ns.

The ``mc_clk`` root enters at the north edge. Its trunk runs on M6 and M7
with a non-default rule through the clock gates to the last buffer level
above the flops. The SRAM clock pins are connected to the register tree
after it is built and balanced to it, because each read is registered one
cycle after the macro's edge. The targets are 80 ps skew and 350 ps
insertion delay at the slow corner. ``hclk`` drives a small tree near the
register slave. The macro clock pins take ``mc_clk`` without a clock gate.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps to the
block's power pins on M9. The M5 straps cross the macros' M4 power stripes
and connect to them. The static IR drop is at most 2% per rail, 12.6 mV at
0.63 V, and is the block's share of the chip's budget.

The analysis takes 2.0 mW for each fakeram_256x128 and 2.5 mW for each
fakeram7_64x256, 18 mW for the eight macros. The cells are estimated at
about 10 mW, mostly clock and flops (about 10,000 flops at about 2 fF of
clock load each, 800 MHz, 0.7 V, no gating). This estimate is replaced by
the power analysis with the workload's activity. At 28 mW and 0.63 V the
block draws about 44 mA.

The DDR5-7200 grade scales the SRAM figures with the clock, to 2.25 mW for
each fakeram_256x128 and 2.8125 mW for each fakeram7_64x256, 20.25 mW for
the eight macros. Its analysis uses the same grid.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The
time left inside the block is the period less the budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Budget
     - Clock
     - Left inside
   * - activates, input
     - 440 ps
     - ``mc_clk``
     - 770 ps
   * - throttles, output
     - 560 ps
     - ``mc_clk``
     - 650 ps
   * - refresh requests, each way
     - 500 ps
     - ``mc_clk``
     - 710 ps
   * - table port, each way
     - 625 ps
     - ``mc_clk``
     - 585 ps
   * - AHB-Lite, each way
     - 1,000 ps
     - ``hclk``
     - 940 ps
   * - scan ports, shift mode
     - 3,000 ps
     - chain's clock
     - 6,960 ps (``mc_clk``), 6,940 ps (``hclk``)
   * - scan ports, functional mode
     - 500 ps
     - chain's clock
     - 710 ps (``mc_clk``), 1,440 ps (``hclk``)

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF, in
both modes. Every budgeted output comes straight from a flop and every input
goes to a register first. The AHB checked writes take one wait state,
because an ERROR decided from ``hwdata`` would need 1,000 ps in, about 100
ps of compare and 1,000 ps out in one 2,000 ps cycle. The minimum input
delay is 0, so input registers need hold delay at the fast corner.

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV for setup and hold,
and at FF for hold. The DDR5-7200 grade uses the same corners, uncertainties,
drivers and loads, and scales the ``mc_clk`` budgets with its period (see
`Port budgets at 900 MHz`_).

Cells and threshold voltages
----------------------------

LVT is the default. RVT and SLVT are allowed, with SLVT on at most 32% of
the cells.

The block is planned at about 52,000 placed cells. The first synthesis is
counted and the placed growth is estimated. The growth comes from hold
buffers at the 1,604 macro data and control inputs (4 x 137 and 4 x 264),
which need about 50 ps each and so about five buffers each at the fast
corner (about 8,000 cells, an estimate), from hold delay at the inputs, and
from scan and repair. ``MISS_ENTRIES`` is set in 8 to 32 to come nearest to
52,000 placed cells, since the miss entries with their comparators are the
largest part that scales. The count of the first synthesis set it to 32,
well above the minimum derived under `Throughput and miss entries`_.
Figures from the first synthesis and placement rest on the macros' abstract
views and Liberty models, and are estimates.

DDR5-7200 grade
---------------

Release 1.0 (57aed7e) is the DDR5-6400 grade, with ``mc_clk`` at 800 MHz.
Release 1.1 adds the DDR5-7200 grade, which runs ``mc_clk`` at 900 MHz
(1,111 ps), a quarter of the 3,600 MHz DRAM clock. It is a second
implementation of the RTL frozen at release 1.0, with the same outline,
floorplan, pins, macros, power grid and scan chains. The DDR5-6400 grade
keeps its limits and its layout. The DDR5-7200 grade is signed off under its
own configuration, ``act_tracker_7200``, whose limits differ from those of
``act_tracker`` only in the ``mc_clk`` period, the port budgets, the
crossing bound and the SRAM power. Modes, clocks and ports keep their names.

The constraints hold both grades in one table, and each mode file sets its
mode and its grade. The flow builds the DDR5-6400 grade by default and the
DDR5-7200 grade with ``GRADE=7200``, in a folder of its own
(``build/flow_7200``).

RTL of the grade
^^^^^^^^^^^^^^^^

The grade is built from the RTL frozen at release 1.0. A change to that RTL
would move the DDR5-6400 grade's layout and sign-off, and one that adds a
stage to the request path would take the hit latency to its limit of 8
cycles. An RTL change that the grade needs therefore goes in as a patch in
``eco/`` with its reason, and is applied to a copy of the RTL for this grade
alone. Every bench run must then pass on the patched copy.

The grade's sign-off holds its pins, pin order and outline equal to those of
the DDR5-6400 final layout with a frozen check, so either grade drops into
the same place on the chip. ``make signoff`` signs off both configurations
in one run.

Port budgets at 900 MHz
^^^^^^^^^^^^^^^^^^^^^^^

The scheduler and the table side run on ``mc_clk``, so each ``mc_clk``
budget keeps its share of the period. It is the DDR5-6400 budget times
1,111/1,250, rounded up to the next picosecond. The ``hclk`` period of
2,000 ps, the 10 ns clocks of shift mode and the uncertainties do not
change, and neither do the AHB-Lite and shift budgets. The time left inside
is counted as under `Timing budgets`_.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - DDR5-6400
     - DDR5-7200
     - Left inside at 900 MHz
   * - activates, input
     - ``mc_clk``
     - 440 ps
     - 392 ps
     - 679 ps
   * - throttles, output
     - ``mc_clk``
     - 560 ps
     - 498 ps
     - 573 ps
   * - refresh requests, each way
     - ``mc_clk``
     - 500 ps
     - 445 ps
     - 626 ps
   * - table port, each way
     - ``mc_clk``
     - 625 ps
     - 556 ps
     - 515 ps
   * - AHB-Lite, each way
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
     - 940 ps
   * - scan ports of chains 0 to 14, functional mode
     - ``mc_clk``
     - 500 ps
     - 445 ps
     - 626 ps
   * - scan ports of chain 15, functional mode
     - ``hclk``
     - 500 ps
     - 500 ps
     - 1,440 ps
   * - scan ports, shift mode
     - chain's clock
     - 3,000 ps
     - 3,000 ps
     - 6,960 ps (``mc_clk``), 6,940 ps (``hclk``)

Kept at 500 ps, the functional budget of the ``mc_clk`` scan ports would be
45% of the period, so it scales to 445 ps like the refresh requests. Chain
15 runs on ``hclk`` and keeps 500 ps. The four victim compares ahead of the
activate intake register have 679 ps.

Cycle counts at 900 MHz
^^^^^^^^^^^^^^^^^^^^^^^

The RTL counts its times in ``mc_clk`` cycles, so every count lasts
1,111/1,250 of its time at 800 MHz. Throughput and latency keep their cycle
figures, with one activate per subchannel every two cycles, no throttle at
one miss in eight, and a hit latency of at most 8 cycles. Three figures
rest on times outside the block (the refresh interval and the table's round
trip), and they are derived again below.

Window length
"""""""""""""

``WINDOW_CYCLES`` resets to 25,600,000, which is 32 ms at 800 MHz but
28.4 ms at 900 MHz. The threshold rule under `Fill margin and threshold
setting`_ allows an aggressor two windows within one refresh interval of its
victims. With 28.4 ms windows a 32 ms interval can hold one whole window and
parts of two more. An aggressor can then place just under
``ROW_THRESHOLD`` + M activates (272 at the reset value) in each of the
three, about 813 in all, with no request, where the rule allows for two
windows. The grade therefore requires

    WINDOW_CYCLES = 28,800,000

which is 32 ms at 900 MHz, written before ``ENABLE`` is set. The reset value
stays as the frozen RTL has it.

Miss entries at 900 MHz
"""""""""""""""""""""""

The table's round trip of 150 ns is 120 cycles at 800 MHz and 135 cycles at
900 MHz. With the other steps of `Throughput and miss entries`_ unchanged, a
miss entry is held for

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - 800 MHz
     - 900 MHz
   * - Allocation to read at the port
     - 3
     - 3
   * - Table read latency
     - 120
     - 135
   * - Response register, lane select, base, wait for a free macro slot,
       fill read and write
     - about 10
     - about 10
   * - Total D
     - about 133
     - about 148

cycles. The entries in use average D / 16 = 148 / 16 = 9.25, so with misses
spread evenly at most 10 are in use, and 10 + 4 + 1 = 15 entries would do
with the slot wait of about 10 cycles. As at 800 MHz, random runs of one
macro lengthen that wait, and they also pass a ready fill more often than
the 24 seeds at DDR5-6400 that set W showed. Workload runs on the ECO 2 RTL
at 135 cycles of table latency throttled at 15 entries (6 of 40 seeds,
1,756 to 7,836 cycles), at 16 and 17 entries for 3 to 5 cycles (3 of 120
and 3 of 80 seeds) and at 32 entries for 3 to 9 cycles with no fallback (5
of 127 seeds), all from the pass counters. The figures therefore hold from
16 entries, apart from such throttle cycles. Nothing is lost in them.
Ordinary misses can use 28 of the 32, which leaves 18 for
unevenness, and the sustainable miss rate per activate is
2 (``MISS_ENTRIES`` - 5) / D = 0.36 against the 0.125 of the figure. The
margin M does not change, because the join cap bounds the joins whatever
the latency.

The testbench counts the table latency in cycles, and its workload runs at
120 cycles, which is 133 ns at 900 MHz. The grade's goal on the fill latency
(``bench_fill_latency_cycles``, at least 120) is therefore met by a run at
120 cycles. The figure at 135 cycles is derived here, and release 1.1 has no
run at that latency. This gap remains for the goal. From ECO 1 the bench run
``hold_7200`` uses 135 cycles of table latency, with ``mc_clk`` at 1.111 ns,
``HOLD_CYCLES`` = 320 and one miss in eight, and checks that the throttle
stays low.

Hold timer at 900 MHz
"""""""""""""""""""""

In release 1.1 ``HOLD_LIMIT`` = 256 cycles is 284 ns at 900 MHz. Under
`Hold timer and blind requests`_ it covers a victim's read and the longest
fill wait. At 135 cycles of table latency these take 148 + 122 = 270
cycles, so a victim read that is slow but normal can expire the timer while
the throttle is high. The head is then loaded blind and one of the B = 4
actions of the window is spent.

In release 1.1 this is a limit of the grade. It costs extra blind
refreshes, and in a stall across channels the budget runs out sooner, after
which the head waits for the next window start. The margin M does not
change, because B still caps the actions in a window. Release 1.1 keeps the
timer at 256 cycles, because its RTL is frozen and its testbench checks that
figure.

ECO 1 lifts the limit when software writes ``HOLD_CYCLES`` = 320 before it
sets ``ENABLE``, beside ``WINDOW_CYCLES`` = 28,800,000 (see `Hold limit`_).
320 cycles are 356 ns and cover table latencies up to 185 cycles. Until the
write, the reset value of 256 keeps the limit of release 1.1.

Functional ECO 1
----------------

Release 1.2 makes the hold limit a register, ``HOLD_CYCLES`` (see `Hold
limit`_), in both grades. Both layouts of release 1.1 are signed off, so the
change reaches them as a functional ECO on their routed databases. Modes,
clocks, ports, pins, pin order and outline stay those of release 1.1.

The RTL, testbench and reference model of release 1.1 stay as they are, so
both grades' base databases still rebuild unchanged. ``eco/`` holds the
change as two patches, one for the RTL and one for the testbench, each with
its reason. Make applies them to a copy, which the ECO's synthesis, bench
and sign-off read, and every bench run of release 1.1 must pass on that
copy. The RTL change touches:

* the register slave, with the register, its decode, check and read-back,
* the configuration crossing, whose held and pending words gain the 10-bit
  limit behind the same clock gates and toggle as the other words,
* the window control, which applies the limit with the thresholds and
  resets it to 256,
* each mitigation queue, whose timer gains a tenth bit and acts at or above
  the limit.

The change adds 42 flops, 20 on ``hclk`` (the register and the held word)
and 22 on ``mc_clk`` (the pending word, the applied limit and one timer bit
per subchannel).

Each grade has a sign-off configuration of its own for the ECO,
``act_tracker_eco1`` and ``act_tracker_7200_eco1``, with the grade's limits.
Its frozen check starts from the grade's release 1.1 final layout and keeps
pins, pin order, outline, placement and clock tree. Removed cells, fillers
taken out for new cells included, and added flops are listed as exceptions
with their reason.

The layout is patched at the point of change, not by copying the cones of
the registers behind the changed compare, which would bring in several
hundred cells and replace the DDR5-7200 grade's worst repaired path. New
flops are scan flops on the clock net that the patched synthesis gives
them, on a leaf of their clock gate's subtree, and the two timer bits are
on plain ``mc_clk``. A new flop on a port path keeps to the sign-off's skew
window for port registers as well as to the tree's 80 ps. The new
``mc_clk`` flops are appended one or two to each of chains 0 to 14, whose
scan outputs lie on the north edge beside them, so that the chains stay
balanced as `Modes and scan`_ requires, and the ``hclk`` flops join chain
15. Spare cells for later metal-only changes are gates only, placed with
the padding rule and counted apart from the patch. A spare flop would
either sit on no chain or break full scan.

Functional ECO 2
----------------

ECO 2 mends faults that release 1.2 has in both grades, and release 1.1
too, all reached with legal input.

* A fill that found its row's count at ``ROW_THRESHOLD`` with the queue at
  its low mark wrote the count into its way and deferred the request. An
  eviction wrote the count to the table, and the row's next miss took the
  same path. A reserved victim that missed had released its queue entry in
  its update stage, so its fill met the low mark whenever a request's
  victims were being refreshed, and a row that was only ever activated as a
  victim could pass ``ROW_THRESHOLD`` + M activates with no request.
* Each macro's candidate was its ready entry with the lowest index, so held
  fills of lower index that were ready again, and new entries of lower
  index, could overtake a waiting fill for as long as victims kept
  allocating entries, past the longest fill wait.
* Fills held for room kept the miss entries that the head's offer needed,
  while the queue could gain room only from that offer, and a take whose
  victims raised requests could leave the queue short of the third offer
  condition. Either way the throttle stayed high until the blind budget and
  then the window ran out.
* A held fill was ready again whenever either queue had an entry to spare,
  so fills at ``ROW_THRESHOLD`` that waited for a full write queue retried
  in every read slot and held their macro's pass counter at W. The throttle
  then followed the write port of another channel.

The mended rules are those of `Miss handling`_, `Fills`_, `Victim
activates`_ and `Offering a request`_. A fill never defers its request and
is held without room instead. Fills go in turn from the fill pointer, only
the nearer candidate going, so that every fill moves the pointer past
itself. A held fill is ready again only with the room that it lacked. Once
the throttle has settled, fills may take the queue down to the reservation
and the activates in flight, and the head is offered without a reservation
when the queue lacks the room for its victims. An unreserved victim's
request that finds no queue room waits in a miss entry. The throttle keeps
release 1.2's rules. The margin stays M = 16 for the sources that it had,
and the one new source is given under `Fill margin and threshold
setting`_. The fill wait that the hold limit covers is 122 cycles, counted
from the last cycle in which the fill became ready, and the least
``HOLD_CYCLES`` is L + 135, never below 256.

The change reaches both grades' ECO 1 layouts as a second functional ECO,
made as ECO 1 was. Its RTL and test patches in ``eco/eco2/`` apply after
ECO 1's, and each grade has a sign-off configuration of its own,
``act_tracker_eco2`` and ``act_tracker_7200_eco2``, whose frozen check
starts from the grade's ECO 1 final layout. The RTL change touches:

* each miss unit, with the fill pointer and the nearer-candidate choice, a
  slot whose activate takes the nearer candidate's macro carrying no fill,
  each entry's mark of a fill that waits for the write port and of an owed
  request, and the allocation of an entry for an unreserved victim's hit,
* each row cache, whose fill at ``ROW_THRESHOLD`` is held without room
  instead of deferring, and whose unreserved victim's hit without room
  gives up its way,
* each mitigation queue, with the room of the settled throttle and the
  offer without a reservation.

The change adds 142 flops on ``mc_clk`` in both grades: per subchannel the
5-bit fill pointer, the registered nearer-candidate choice, the write-port
mark of the fill in its retry cycle, and for each of the 32 miss entries the
write-port mark and the owed-request mark. They join the scan chains of
their neighbours.

References
----------

* "DRAM读干扰与RowHammer攻击防护技术解析" (DRAM read disturbance and
  RowHammer protection), section 1.2, for flip thresholds in the hundreds of
  activates.
* "DRAM安全与RowHammer攻击防护技术解析" (DRAM security and RowHammer
  protection), section 2.1, for the 32 ms refresh window.
* "Rowhammer 硬件防御:TRR 刷新加固与攻击检测计数器的微架构实现" (Rowhammer
  hardware defence: TRR refresh and activation counters), section 3, for
  counting windows that are not aligned with refresh, and section 5, for
  victims two rows from the aggressor.
