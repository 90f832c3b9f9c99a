ECO 2: offers under the settled throttle, and held fills ready only with their room
====================================================================================

Everything below was run on 2026-12-26 on a machine of the same kind (15 cores, 48 GB). The
layouts start from both grades' ECO 1 final databases, rebuilt in the same session.

Faults
------

Two faults of ECO 2 as it stood at 6598c76 were reported with legal input and a scheduler that
keeps every rule. Each can hold a subchannel throttled for up to a refresh window.

* Fills that wait for the write port. With ``tbl_wr_ready`` held low and fills at
  ``ROW_THRESHOLD`` that evict dirty ways into a full write queue, each held fill was a candidate
  again whenever the mitigation queue had an entry to spare, went, and was held again. Every such
  retry counted as ready for its macro's pass counter, so with two or more on a macro the counter
  stood at W and the throttle followed the far side's ``tbl_wr_ready``, with nothing queued
  (4,044 throttle cycles in the reported case at 32 entries).
* The head's offer. Fills under the settled room could take the queue down to V - 1 entries
  beyond the activates in flight. A take whose victims then raised requests left fewer, and the
  third offer condition could hold again only after a take; held fills could also keep the miss
  entries that the second condition needs. With the blind budget spent the throttle stayed high
  to the window start (339,173 cycles in the reported case at 8 entries).

Mend
----

The rules are in the specification (Starved fills, Fills, Victim activates, Offering a request).

* A held fill records whether it waits for the write port (its count at ``ROW_THRESHOLD`` and its
  dirty way without a write-queue entry). It is ready again only with queue room to spare, and a
  fill that waits for the write port also needs two free write-queue entries. The settled room
  ends the hold of such a fill only with a free write-queue entry. A fill that waits for the
  write port is therefore never counted by a pass counter while the write queue is full.
* Under the settled throttle the head is offered without a reservation when the third offer
  condition fails. It still needs no owed victim and F - K >= 4, uses no budget, and is not held,
  so the hold timer does not count. Its victims are unreserved. An unreserved victim whose hit
  reaches T with no queue room writes its way invalid and takes a miss entry, whose fill queues
  the request whatever its count; one whose join finds the cap with no queue room marks the
  entry the same way. With no miss entry free, which only a blind victim can meet, a hit defers
  as before.
* Fills under the settled room may take the queue down to the reservation and the activates in
  flight, plus V - 1 while a normally offered request waits at the port. The first bench runs of
  the mend fired ``reserve_backed`` without that last term: fills had taken the entries that the
  waiting request's take reserved.

The state in which no offer is possible now needs the queue full and held fills at T keeping
more than ``MISS_ENTRIES`` - 4 entries, about ``MISS_ENTRIES`` + 9 requests at once, against
``MISS_ENTRIES`` + 5 before. It is left open, with one new margin source that has no derived
figure (see below).

Layout
------

The ECO is made as before: points of change found by simulated function in each grade's ECO 1
routed netlist, the ECO's logic synthesized alone, and an edit list. Each form below was judged
by the sign-off's ``equiv``, ``rtl``, ``frozen`` and ``slack`` checks (``--only``).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Form
     - Result
   * - First edits: the entries' allocate and match terms and the join cap as points, AND gates
       on the ready nets
     - ``equiv``: the owed-request marks and ``offered_blind`` differ. The mark's D input took
       the cap of one entry, where the miss unit ORs the pending counts of every matching entry,
       which differs in states with two matches; ``offered_blind`` was set in reset.
   * - Cap as a point, the flag's input gated by the reset
     - DDR5-7200: no net for the cap. DDR5-6400: one owed-request mark differs, through an
       allocate point that the taken-over allocation condition does not feed.
   * - Cap and allocate terms built in the ECO logic from the match points, the valid flops and
       the new allocation condition; the netlist's own queue-room nets; one OA211 per ready net
     - DDR5-6400: the shared pending-count nets, taken over, closed a loop through a downstream
       copy. DDR5-7200: detailed routing left 470 markers after its first call.
   * - Every pending flop's input taken over; the route goes on from its wires while markers
       remain (the second call left none)
     - DDR5-6400: all four checks pass. DDR5-7200: ``slack`` fails by 11.8 ps (one endpoint,
       ``u_sc1.u_miss.candidate_entry[0]``), and the pending counts differ.
   * - A ready net that its entry's fillable net feeds is left to that net's gate, and a point
       whose true nets are inverters of its complement is gated on the complement (an OR with the
       entry's blocked term), which takes the inverters off the path
     - DDR5-7200: ``slack`` passes; the pending counts still differ.
   * - Each pending flop's own input gated, rather than one shared value
     - DDR5-6400: all four pass (setup +43.6 ps, hold +6.9 ps). DDR5-7200: the pending counts
       still differ, since that netlist opens the pending clock gates from terms that the
       taken-over allocation condition does not feed.
   * - The pending clock gates' enables also take the entry that an overflow takes
     - ``equiv``, ``rtl``, ``frozen`` and ``slack`` pass in both grades: setup +32.5 and
       +12.8 ps. The release run of e0de84a then failed ``clocks`` (below).
   * - Each new flop on the nearest ``mc_clk`` leaf with fewer than 22 sinks, the most that a
       leaf of the tree has, instead of its neighbour's leaf
     - all five checks pass in both grades (Results)

The first bench runs of the new RTL, before the settled room kept a waiting normal offer's
entries, fired ``reserve_backed`` in ``backpressure`` and ``deferred_victim``. The timing of the
DDR5-7200 layout rests on the closing stage's threshold swaps (93), as the flow's own report of
the routed patch shows -43.6 ps before them; its worst paths run from the queue's counts through
the netlist's own queue-room term, the retry-room gates and the old candidate encoders into
``candidate_entry``.

Results
-------

Sign-off ``--only clocks,slack,equiv,rtl,frozen`` on the layouts of b215900's scripts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``act_tracker_eco2``
     - ``act_tracker_7200_eco2``
   * - checks
     - 5 of 5 pass
     - 5 of 5 pass
   * - setup / hold slack (sign-off)
     - +45.0 / +6.9 ps
     - +1.2 / +9.1 ps
   * - clock pin slew (TT) / port skew (SS)
     - 42.3 / 58.8 ps
     - 41.9 / 33.6 ps
   * - cells added (target)
     - 4,053 (4,700)
     - 3,845 (4,700)
   * - removed / resized / moved
     - 8 / 0 / 0
     - 11 / 63 / 0
   * - nets rerouted (target)
     - 6,769 (8,100)
     - 6,321 (7,500)

The ``rtl`` item rests 8 and 7 of 27,594 compare points (bits of ``free_entries``) on 20,000
random cycles, as before; ``equiv`` proves them against the patched synthesis.

The trial of the patch (``make eco2-trial``) gives 2,923 and 2,930 cells, so the cells-added
targets follow by the rule of the earlier ones, the patch and about 0.6 times as many again:
4,700 in both grades, against 1,600 and 1,650 for the patch before the mend. The patch holds 142
flops and about 2,100 logic cells. The DDR5-7200 resize target is 110 (the closing stage needed
93 on the layout of 2a932d5, 63 on this one), and the reroute targets are about 15% over that
layout's sign-off figures (7,024 and 6,459).

The DDR5-7200 margin of +1.2 ps rests on the closing stage's 63 threshold swaps; the flow's own
report of the routed patch shows -87.6 ps before them and -18.0 ps after, and the sign-off's
extraction reads the same layout about 19 ps better. A closing margin of 25 ps in place of 15
gave the same 63 swaps, since the repair stops where a further swap gains less than it costs, and
was not kept.

Tests
-----

The reference model and the runs were changed in a checkout of their own, from the rules above
and with the same RTL patch; the results below come from that checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Previous RTL (6598c76)
     - Mended RTL
   * - ``write_stall`` (32 entries)
     - FAIL: throttle1 high 5,896 of 6,000 stalled cycles
     - PASS: throttle1 low throughout; every fill's request 74 cycles after the write port frees
   * - ``write_stall_8`` (8 entries, two fills per macro)
     - FAIL: 5,880 of 6,000
     - PASS (49 cycles)
   * - ``settled_stall`` (8 entries)
     - FAIL: throttled from the aggressor's take to the end
     - PASS: longest throttle run 2,451 cycles; 16 requests raised at once, 8 offers without a
       reservation, 2 hits handed to miss entries
   * - ``settled_overflow`` (8 entries)
     - FAIL
     - FAIL, listed miss: from cycle 3,398 no offer and no fill room (12 queued, 6 fills at T
       held, 2 entries free)
   * - ``victim_cascade``
     - FAIL: 8 of 96 rows requested, throttle high for the last 9,914 cycles
     - PASS: drains before the window start, 96 of 96

``make eco2-bench``: 41 of 42 runs pass, ``settled_overflow`` fails (20 min 21 s in the tests'
checkout on a loaded machine; 15 min 45 s here, at 59d089c, with the same result). Each of the nine fault patches fails its run when built alone
(``make eco2-bench-fault-NAME``); the six 32-entry ones were run on the test patch of an hour
earlier, which differs only in code that those runs do not use. The aggregate ``make
eco2-bench-faults`` was not run. Three fault patches are new: ``write_wait_ignored`` (a fill that
waits for the write port retries on queue room alone; ``write_stall`` holds throttle1 high 5,896
cycles), ``short_offer_removed`` (``settled_stall`` stalls) and ``overflow_unmarked``
(``settled_stall`` loses the requests of rows 0x5443 and 0x5445).

Not run here
------------

No run builds the join of an unreserved victim at the cap (the owed-request mark of a join),
and the margin source that it opens has no derived figure. The 8-entry runs are not part of the
sign-off's bench or mutation check, which run at 32. ``make eco2-bench-release`` did not build
on the test patch of e0de84a: a trace of the settled-stall run read ``fill_settled``, which
release 1.2's RTL lacks. Without it (58adbee) the three runs fail on release 1.2's RTL as
required. CI was not run on these commits.

Release run of e0de84a
----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of e0de84a, started 02:59 UTC, with
the DDR5-7200 sign-off first. The base layouts, ECO 1 and ECO 2 of both grades were rebuilt with
the figures above (ECO 2 at DDR5-6400: 2,923 patch cells, routed setup +19.4 ps; at DDR5-7200:
2,930, 98 swaps), and the ``rebuilt`` check held the committed views equal. The sign-off of
``act_tracker_7200_eco2`` failed ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 734 s
           fail slew/func/TT: 70.19 ps (at most 60), u_sc1.u_miss.entry[8].forced$_DFF_P_/CLK; 48 of 8535 pins over

The new flops hung on their neighbours' clock leaves; 30 of them went onto one leaf of 17 sinks.
The flow's own report had shown a slowest clock pin slew of 100.5 ps, which the sign-off checks
run before (``--only equiv,rtl,frozen,slack``) did not cover. b215900 spreads the new flops over
leaves with room (Results). The run went on with the other checks, which are given below as they
came. It is no release verdict.

The other checks of that sign-off, as far as they had come at 06:00 UTC: lock, rebuilt, size,
placement, structure, grid, macros, crossings, design, equiv, parasitics, electrical, slack,
corners, frozen, lvs, exceptions, constrained, sdc, routing, rtl and drc passed. ``bench``
failed 15 of 16:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 5650 s
           fail run/test=c1_join_cap,...,fill_write_full,write_stall: BENCH FAIL, after: ERROR cycle
           367: bench: c1_join_cap,...,write_stall does not run on a bench built with 32 miss entries

The sign-off runs its tests as comma lists, and ``write_stall`` compared the whole list, not its
own name, with its name. d04f131 passes each run its own name; that list then passes in the
project's build, and ``make eco2-bench`` gives 41 of 42 again (``settled_overflow`` the listed
miss). The sign-off ended at 06:45 UTC:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 10713 s   (the same list, on both netlists)
   PASS  power        4 of 4 items passed, 10798 s
   PASS  ir           2 of 2 items passed, 10963 s
   PASS  goals        13 of 13 items passed, 0 s
   FAIL  record       37 of 40 items passed, 0 s
           fail bench_victim_cascade_throttle_cycles: 1005, recorded as 10182 (within 204)
           fail cell_area_um2: 6602.1, recorded as 6329.2 (within 127)
           fail wire_length_um: 3.967e+05, recorded as 3.5644e+05 (within 7.13e+03)
   SIGNOFF FAIL act_tracker_7200_eco2 (not signed off): 25 passed; failed: bench, coverage,
   mutants, gatesim, clocks, record; not applicable: antenna, levels, faults

Coverage and mutants stopped on the same list, whose run did not pass on the RTL. The run was
stopped at 06:50 UTC in the DDR5-6400 sign-off, whose layout had the same crowded leaves.

The record's figures moved with the mend: ``victim_cascade`` now drains (1,005 throttle cycles
against 10,182), and the patch adds cell area and wire. ``signoff run ... --only
size,routing,placement,slack --record`` on the layouts of b215900 (the DDR5-7200 one as two runs)
renewed cell area, wire length, cell count and the slacks of both configurations in
runs/signoff.csv. The bench figure of ``victim_cascade`` needs a bench run with ``--record``,
which was not made.
