Mutant survivors after the throttle change
==========================================

The sign-off's mutant check at 90539e7, the RTL with the throttle change, caught 28 of 30 mutants in
the general draw and 18 of 20 in control logic. The survivors are listed below:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Mutant
     - Draw
     - Change
   * - 9
     - general
     - ``stage_reserved[1]`` inverted in the sum that gives ``reserved_in_flight`` (sc1)
   * - 16
     - general
     - bit 3 of the ``fill_retry_entry`` register inverted at its output (sc0)
   * - 90
     - control
     - next value of ``stage_fill`` of cache macro 1 inverted (sc0)
   * - 98
     - control
     - ``~trr_valid`` stuck at 1 in ``free_slot`` of the mitigation queue (sc0)

Each mutation was applied by hand to a copy of the RTL and built in Verilator without optimisation
and with assertions off, as the check reads the RTL. All four copies passed the twelve entries of the
sign-off's list, which matches its verdict.

Mutants 9 and 98
----------------

Mutant 9 adds one to the reservation in every cycle in which no reserved victim is in its first
stage, so the throttle rises one entry early and a fill finds no queue room one entry early.
Mutant 98 lets the head of the queue load the request register while the register still holds a
request that the port has not taken, so the waiting request is lost. Neither happened in a run of the
list because no run held the request port low with more than one request queued and nothing owed.
The backpressure run does so, but it is not in the list.

The new run ``queue_level`` brings six rows of each subchannel to T - 1, holds ``trr_ready`` low and
activates the rows one at a time. After each request it checks that the register still shows the
first request and that the throttle is low with one to five requests in use and high with six, which
leaves R + V - 1 entries free. The port is then opened and every row must be requested once. The run
takes 0.29 s in the unoptimised build and is added to the entry ``c1_join_cap,c2_held_head``, which
takes 1.59 s with it. On the mutant copies it fails::

    m9   ERROR cycle 739: queue_level: sc0 throttle 1 with 5 requests queued and nothing reserved, expected high from 6
    m98  ERROR cycle 662: trr0 dropped or changed before it was taken

The second line comes from the bench's existing stability check of the request port.

Mutant 90
---------

The check's netlist gives ``stage_fill`` the inverse of its whole next value, so the flag is wrong
in every read cycle and right again in the update cycle that follows, since the read cycle loads the
inverse of the inverse. This is the same effect as before the change, and it is still hidden. In a
read cycle the flag reaches two places. The first is ``upper_act``, which selects the row under lookup
for the miss entries, and every use of that row (join, allocation, join cap and fallback) is gated by
``act_miss``, which is only high in an update cycle. The second is the write data of the cache macro,
which is written in a read cycle only by the sweep. The sweep writes every way invalid, so the
changed dirty, tag and count fields belong to invalid ways. An invalid way never hits, is never an
eviction with a write-back or a replacing request (both need a set with no invalid way), and gets all
its fields written when it becomes valid. The new run passes on this copy as well.

Mutant 16
---------

When a fill is held (its dirty victim finds the write queue full and there is no queue room for a
replacing request), the mutant marks entry k XOR 8 as held instead of entry k. Counts do not change,
because a retried fill without room is held again, but the order and timing of fills do. The
backpressure run does not show it, because its one held fill per subchannel finds room to spare at
its first retry.

Entry k does not retry in every read slot of its macro, as first assumed. A fill in flight is no
candidate, and entry k becomes one again four cycles after its issue, so it takes every third slot
of its macro. A later fill of the same macro in another entry gets the slots in between and waits
one slot at most. A first version of the new run put the later fill in entry 1. On the mutant copy
its counters matched, and it failed only after the hold, on the held fill's dirty row::

    ERROR cycle 1604: write-back of sc0 bank 24 row 0x6408 (window 1, count 3) with no eviction of it
    ERROR cycle 1607: refresh request for sc0 bank 24 row 0x6208 that no count calls for

The stronger effect is on entry k XOR 8 itself, which the mutant marks at every retry of entry k
and which then waits for two write-queue entries or more than R + V queue entries free. The new
run ``held_fill_order`` uses that. On subchannel 0, with G = 2 and T = 40, it sets up the hold as
follows:

#. Five rows at T - 1 are requested behind a stalled request port. The throttle stays low and 7
   entries are free, which leaves a fill room only in an update stage without a hit or a miss.
#. With the write port stalled, 17 dirty rows in set 8 give 9 write-backs, which fill the port
   register and the write queue.
#. A miss into set 8 takes entry 0, seven misses on cache macro 1 take entries 1 to 7 and keep
   their responses to the end, and a miss into set 12, which has invalid ways, takes entry 8.
#. 56 activates follow, one in every read slot and each a hit. Entry 0 is answered in slot 4 and
   held, entry 8 is answered in slot 15 and fills, and the activates of slots 30, 33, 36 and 39 go
   to entry 8's row.

The run then checks that the model predicts 56 hits and no miss exactly, reads counters 2 and 3
of sc0, and checks that the throttle is still low. Once the ports are released, the held fill's
dirty row (0x6208) must be written back once and never requested. The run passes on the RTL. On a
copy with the mutation (``tests/faults/held_fill_order.patch``, which changes the module for both
subchannels while the run uses only sc0) entry 8 waits, the four activates join it, and entry 0
goes through with a request for 0x6208 as soon as a slot has no activate::

    ERROR cycle 1719: counter 2 of sc0 reads 335, expected 339
    ERROR cycle 1735: counter 3 of sc0 reads 21, expected 17
    ERROR cycle 1735: held_fill_order: throttle high with the held fill's queues unchanged
    ERROR cycle 5775: held_fill_order: row 0x6208, the dirty way of the held fill, written 0 times and requested 1 times, expected 1 and 0

The same first line comes from ``make bench-fault-held_fill_order`` in Verilator without
optimisation. The run is in ``BENCH_RUNS`` and in the sign-off's entry
``c1_join_cap,c2_held_head,queue_level,backpressure``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 90539e7
     - 2586c9e
     - 23bceab
   * - Mutants caught, general draw
     - 28 of 30
     - 29 of 30 (16 open), whole run at bd92e82
     - not run again, 16 fails ``held_fill_order`` on a hand copy
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20 (90 cannot be seen at a port), whole run at bd92e82
     - not run again
   * - queue_level run, unoptimised Verilator
     - none
     - 0.29 s
     - not run again
   * - held_fill_order run, simulator (compile and run)
     - none
     - none
     - passes, 1.4 s
   * - held_fill_order on the mutant 16 copy, Verilator without optimisation (build and run)
     - none
     - none
     - fails at cycle 1719, 4 min 55 s

The sign-off's design check passed (14 of 14 items in 12 s) with the run in the list. That
branch's bench check was stopped before it ended. On the unmutated RTL, a Verilator build without
optimisation then ran the whole entry ``c1_join_cap,c2_held_head,queue_level,backpressure,
held_fill_order`` to BENCH PASS in 5.9 s. The release run at 57aed7e (runs/2026-12-20-release-1.0.rst)
passed the sign-off's bench check with the entry, and its mutant check caught mutant 16 with it,
for 30 of 30 in the general draw and 19 of 20 in the control draw.
