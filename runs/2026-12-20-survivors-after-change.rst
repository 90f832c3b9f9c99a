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
replacing request), the mutant marks entry k XOR 8 as held instead of entry k. Entry k then retries
in every read slot of its macro without room and can keep a later fill of the same macro out, while
entry k XOR 8, once loaded, waits for room that it does not need. Counts do not change, because a
retried fill without room is held again, but the order and timing of fills do, so a port can show
it. The backpressure run has such a case (held fills above entry 7 and a later fill that must go
ahead), but it is not in the list and it fails on the unmutated RTL at cycle 5026 (``write-back of
sc0 bank 17 row 0x0483 ... with no eviction of it``) while that run is being reworked. No check for
mutant 16 was added, so it remains open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 90539e7
     - 2586c9e
   * - Mutants caught, general draw
     - 28 of 30
     - 29 of 30 (16 open), whole run at bd92e82
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20 (90 cannot be seen at a port), whole run at bd92e82
   * - queue_level run, unoptimised Verilator
     - none
     - 0.29 s

The sign-off's mutant check was not run again, and neither the optimised build nor the simulator was
run on the new run.
