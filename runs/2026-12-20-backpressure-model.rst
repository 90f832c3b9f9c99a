The reference model in the backpressure run
===========================================

The bench run ``backpressure`` failed on its reference model at commit e6f23b3, not on the RTL.
The model followed each fill to its update stage, but it settled the fill's row, and with it the
fill's refresh request, only once the ports had been quiet for a while. A request that a fill may
have deferred was therefore counted in the request queue with no cycle for its push. In sc1 the
fill of entry 0 at cycle 2532 evicted a dirty way into a full write queue, and whether it was held
depended on one entry of the request queue. The model stopped predicting sc1, and the last phase
found none of its 28 rows in the model's cache::

    - model: sc1 rows not predicted from cycle 2537: fill evicts a dirty way with the write queue nearly full (entries 23 to 29 free, queue 9 used, 3 owed)
    ERROR cycle 37730: fill of one of many back-to-back responses: sc1 bank 53 row 0x0008 is not in the cache

Fix, in two commits. Once a hit request has shown the slot phase, a fill settles its row at its
own update stage (d010c55). The activates since the response whose issue lies two cycles or more
before the fill's issue join it, and the later ones hit the filled way. Its request is queued in
that cycle when the request queue had room at the start of the cycle, as the specification's room
rule for fills counts it, and is deferred otherwise. The level is counted from every predicted
push and every take seen at the port, and the entries kept for victims now follow the tracker's
cycles: the owed bits of a take count from the next cycle, and a marked activate keeps its
victim's entry in its own port cycle. The second commit (2e85a0e) puts the filled row into its
set at the same update stage instead of at the response. The simulator interleaves the two
subchannels' stimulus the other way, and there sc0 evicted bank 17 row 0x0606 before the model
did, because a hit to it came between the response of row 0x0406 and that row's fill.

A copy of the bench, not kept, compared the model's room with the RTL's at every fill's update
stage. They agreed at all 1,087 fills of ``backpressure`` and all 1,330 of ``out_of_order``. In
``hammer_fill`` (23 of 408) and ``window_slow`` (16 of 50) the model still gives both answers,
because those runs reach blind requests or rows that are not predicted.

.. list-table::
   :header-rows: 1

   * - Figure
     - e6f23b3
     - 2e85a0e
   * - ``backpressure`` in Verilator
     - fails, sc1 not predicted from cycle 2537
     - passes
   * - ``backpressure`` in the simulator
     - fails, sc0 not predicted from cycle 2537
     - passes
   * - Miss entries predicted, sc0 and sc1 (Verilator)
     - 524 and 89
     - 548 and 553
   * - Reads matched only by the age of their miss, sc0 and sc1
     - 24 and 11
     - 0 and 0
   * - ``out_of_order``
     - passes, sc1 not predicted from cycle 644
     - passes, both predicted
   * - Bench runs passing in Verilator
     - 27 of 28
     - 28 of 28
   * - Bench runs passing in the simulator (``make bench-sim``)
     - only ``backpressure`` run, fails
     - 28 of 28

On the merged tree (commit 39c08ac) the sign-off's design and bench checks passed, 14 of 14 and
16 of 16 items in 1,994 s. ``backpressure`` runs there in the group of ``c1_join_cap``,
``c2_held_head`` and ``queue_level``, which took 1.5 s, against 7.6 s for the longest group.

Mutant 16 of the sign-off's draw marks a held fill on the wrong entry. Put into both subchannels of
a copy of the RTL, it leaves every port of ``backpressure`` unchanged in the simulator, because the
run's one held fill per subchannel finds room to spare at its first retry. It still survives.

The two corrections of the victims' entries were not exercised: with either one taken back,
``backpressure`` and ``out_of_order`` still pass. A fill whose row an activate touched within the
four cycles before the fill's update stage still takes its victim from the model's order, which
has already moved that row. No run has met that case.
