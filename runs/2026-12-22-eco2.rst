ECO 2: first layouts of the mend, and the DDR5-7200 ECO 1 port fix
===================================================================

ECO 2 mends two faults of release 1.2 (and 1.1): a deferred refresh request that is never sent,
and a ready fill that waits past the longest fill wait. The mended rules are in the
specification (Miss handling, Fills, Victim activates, Offering a request, Hold limit, Fill
margin and threshold setting, Functional ECO 2); the RTL change is ``eco/eco2/rtl.patch``,
applied after ECO 1's patches. Its first form (commit 1e28069) was replaced on 2026-12-22 by a
smaller one (commit 555b295, last section). This record holds the runs of 2026-12-22 on the
commits named below. Nothing in it is signed off: the release run of f947e6b (last section)
failed the record check of both ECO 2 configurations.

The commits of 2026-12-22 named here from f2dd9c2 on (f2dd9c2, 8d4ee59, 457c901, a61161d,
150b74f, 69df584, 53e6d79, 55a8d44, 555b295, 2ac2f1d, 8dead5c, 6c0c447, f947e6b, cc76269 and
7c6d8c2) did not reach the repository. The last landed commit of that day is aa05167 (the backed
form, attempt 5). The end state of those commits was recovered as uncommitted changes and landed
on 2026-12-23 as the commits from effa4d3 to 6deba41, with one change to ``make test`` (both
patched copies are made before the function checks). The figures in this record come from builds
of the lost commits. The release run of 6deba41 rebuilds everything from the landed files
(runs/2026-12-23-release-eco2.rst).

ECO 1 at DDR5-7200: the port fix
--------------------------------

The release 1.2 run had failed ``act_tracker_7200_eco1`` on electrical/port_buffers: the ECO's
wide register file took ``hwdata[31:10]`` from the port nets, ahead of their buffer chains. The
edit step ``eco_buffered`` now takes each port's input buffer output (commit 50c850f). The
DDR5-6400 edits do not use it. Rebuilt with ``make eco1-final eco1-views GRADE=7200`` and
checked with ``signoff run signoff/act_tracker_7200_eco1.toml --only electrical,slack,frozen``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=1.111 setup_slack_ns=0.05016 hold_slack_ns=0.007471

402 nets were rerouted (440 before). ``make eco1-own GRADE=7200 ECO1_BUILT=1`` passed 9 of 9.
The Liberty views of that grade were written again and committed. The rest of that
configuration's sign-off was not run again; its equivalence item stays a tool limit (README).

The ECO flow changes of this session (ECO_NAME, ECO_SPARES, dont_touch lifted during edits,
chain shares, dead-driver tracking) leave ECO 1 as it was: ``make eco1-final GRADE=6400`` rebuilt
the same DEF and netlist (md5 88735cf6... and 41f7117f...) after each of them.

ECO 2 layout attempts
---------------------

``make eco2-final GRADE=...`` runs ``flow/eco1.tcl`` with ``ECO_NAME=eco2`` on the grade's ECO 1
final database: points found by function in its netlist (``eco/eco2/find_points.py``; every
required point exists in both grades), the ECO logic (``eco/eco2/logic.sv``) synthesized alone,
86 new scan flops on existing ``mc_clk`` leaves, five or six appended to each of chains 0 to 14,
no spare gates, repair on new cells only, incremental routing. Figures are the flow's own
routed timing (SS setup, FF hold, ``mc_clk``):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Attempt
     - 6400 setup
     - 6400 hold
     - 7200 setup
     - 7200 hold
   * - 1: backed count added to the reservation bits
     - -307.1 ps (490)
     - +7.6 ps
     - -221.3 ps (378)
     - -3.1 ps
   * - 2: room and spare-room nets taken over, room from the free nets
     - +24.0 ps
     - +7.3 ps
     - -153.6 ps (197)
     - +7.8 ps
   * - 3: room from the queue's count registers
     - +30.5 ps
     - +7.7 ps
     - -48.6 ps (12)
     - +7.7 ps
   * - 3b: the same in sum form (the committed RTL)
     - +6.6 ps
     - +7.2 ps
     - -117.6 ps (71)
     - +7.8 ps
   * - 4: as 3b, with the backed marks' allocate inputs connected
     - -119.9 ps (7)
     - +7.7 ps
     - -230.5 ps (27)
     - +7.5 ps
   * - 5: as 4, backed allocation from the old allocation term
     - -133.6 ps (14)
     - +7.0 ps
     - -168.0 ps (27)
     - +5.2 ps

Numbers in parentheses are failing endpoints. In attempts 1 to 3b an edit passed each miss
entry's allocate net as an object handle instead of its name, so the 64 allocate inputs of the
backed marks were left undriven; only attempt 4 builds the RTL's function, and its figures are
the ones that count. Attempt 5 (commit of this record) adds 1,354 cells at DDR5-6400 (36 start
cells removed, 3,360 nets rerouted) and 1,414 at DDR5-7200 (48 removed, 2,588 rerouted). Attempt 4 adds 1,370 cells at DDR5-6400 (36 start cells removed, 3,412 nets
rerouted) and 1,430 at DDR5-7200 (48 removed, 3,038 rerouted), about 3.6% of the placed cells.

Causes read from the paths:

* Attempt 1: the backed count added into the reservation bits sits on the reservation's path into
  the fill-room and fill-ready terms (the ECO 1 layout has +83 ps through those bits at
  DDR5-6400), and the nearer-candidate compare followed the old candidate encoder.
* Attempts 2 and 3: with the backed entries taken from the free count, the DDR5-7200 paths run
  from ``trr_valid`` or ``stored_count`` through the ECO's room compare, the fill-ready terms and
  the old encoder into ``candidate_entry``; the nearer choice was moved beside the encoders.
* Attempt 4: the worst paths end at ``u_sc0.u_mitig.throttle`` (-131.9 ps at DDR5-6400 from
  ``u_sc0.u_cache.lane[1].stage_valid``, -239.8 ps at DDR5-7200 from ``u_sc0.u_intake.marked``).
  They run through the backed allocation term, built as the OR of the 32 allocate nets, into the
  update-stage pin of the reservation-after adder and on to the throttle level.

* Attempt 5: the backed allocation term now comes from the old allocation term (a miss that joins
  no entry and may allocate); the worst paths still end at the throttle (-138.7 ps at DDR5-6400
  from ``u_sc1.u_cache.lane[1].stage_valid``, -181.6 ps at DDR5-7200 from
  ``u_sc0.u_cache.lane[1].stage_tag[6]``), through the join compare of the update stage. Any
  term that depends on whether the update stage's victim allocates meets the throttle in the same
  cycle, so this path needs a different accounting, not a faster gate.

Equivalence: ``make eco2-equivalence GRADE=6400`` on attempt 4 ended INCONCLUSIVE (exit 2, the
relation search used up its budget at 1,285 s and paired no registers). Attempt 3b's run was
rejected for the undriven allocate nets. Neither grade's ECO netlist is proven.

Not run: the ECO's trial figures as targets, views, own checks, the sign-off of
``act_tracker_eco2`` and ``act_tracker_7200_eco2``, the test patch's runs in the sign-off.

Timing and equivalence closed
-----------------------------

Later the same day, on commits f2dd9c2 to 53e6d79. Every figure below is from a build of the named
commit on this machine.

Throttle paths. The RTL (f2dd9c2) now keeps a reserved victim's entry in the throttle's level
through its update stage, so its release shows a cycle later, like a backed fill's (specification,
Throttle and reserve, Victim activates). Whether the update stage's victim takes a miss entry no
longer meets the throttle in that cycle. The ECO ties the update-stage pins of the old
reservation-after adder (low where they take the release, high where they take its inverse), and
sums the queue's room again from the owed, blind, intake and pipeline reservation registers rather
than from the old adder's outputs (8d4ee59).

Closing stage. ``flow/eco_close.tcl`` (457c901) runs on the routed patch: routed parasitics, and,
below a setup slack of 15 ps, ``repair_timing -setup -sequence vt_swap -match_cell_footprint``
with the start cells' dont_touch lifted only for the swaps, then the swapped cells' nets routed
again. No cell moves; the frozen check counts the swaps as resized cells.

Equivalence. The sign-off's ``equiv`` and ``rtl`` items, run with ``--only`` on each layout,
found the ECO netlists apart from the patched RTL. A random next-state comparison of the ECO
netlist with the patched synthesis (bit-parallel, 512 to 4,096 states, a probe outside the
repository) and a SAT miter of single cones (Yosys) located the causes, each fixed and rerun:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Commit
     - Cause and fix
     - Registers apart (7200, sign-off)
   * - a61161d
     - RTL: with both macros free and no candidate at all, ``fill_first`` was 1 and a stale entry
       was filled; the fill now takes macro 0 only when it has a candidate. The coverage and
       mutant runs of the first whole sign-off failed ``workload`` on the assertion
       ``no_allocation_hit`` and on a reused table tag from the same cause.
     - 2,656 before
   * - 150b74f
     - ECO logic: ``N'(~x)`` extends ``x`` before the inversion, so the in-flight, marked and
       reserved counts and ``trr_valid`` were wrong in the room, offer and allocation terms (this
       also holds for attempts 1 to 5 above, none of which built the RTL's function); a held
       fill's write-back and a fill's request push are taken over, since the netlist built them
       from the queue room and not from the fill's own terms; points must match two random runs
     - 277
   * - 69df584
     - the fills' done term taken over (a held fill retires no entry and releases no backed
       entry), and points must also match a random run with joins and full miss entries, which
       dropped an allocation net that agreed only while some entry was free
     - 0

The figures of the layouts at 53e6d79 (flow reports, SS setup and FF hold of ``mc_clk``) and of
``signoff run CONFIG --only equiv,rtl,frozen,slack,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - DDR5-6400
     - DDR5-7200
   * - routed patch, setup / hold
     - +29.2 ps / +7.5 ps
     - -7.6 ps / +7.5 ps (then 20 to 22 swaps)
   * - after the closing stage
     - not needed
     - +4.4 ps flow, +19.6 ps sign-off
   * - sign-off setup / hold
     - +42.8 ps / +6.9 ps
     - +19.6 ps / +7.5 ps
   * - frozen: cells removed
     - 38
     - 54
   * - rtl (netlist against the patched RTL)
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - equiv (against the patched synthesis)
     - ERROR: ``free_entries[1]`` to ``[4]`` of both subchannels undecided
     - PASS, 6 of 6

The DDR5-6400 equiv item leaves the miss units' free-entry counts undecided, as the DDR5-7200
ECO 1 configuration's did; the rtl item proves the same netlist equal to the patched RTL.

Backed victim misses taken out
------------------------------

The sign-off's bench of ``act_tracker_eco2`` (``--only lock,design,bench``), run on the layout
of 53e6d79, failed release 1.2's run ``table_first``:

.. code-block:: text

   ERROR table_first: a read waited 2001 cycles ... stuck with throttles 11; reads out; table rows
   wait to be opened

Release 1.2's own bench against the ECO 2 RTL of 53e6d79 stopped the same way, so the fault is
the RTL's. Each backed miss entry kept a queue entry that counted in the throttle's level until
its fill, and a fill waits for a table read, which in that run needs activates in the other
channel. The throttle then followed something that drains only with the other channel's help,
which the specification rules out (Activates that the throttle must not hold back), and the four
blind requests of a window no longer brought the level up far enough.

The backed entries were taken out (commit 55a8d44): a reserved victim that misses releases its
queue entry in its update stage, as in release 1.2, and its fill at ``ROW_THRESHOLD`` takes room
like any fill or is held. Release 1.2's bench was then built with -O0 against copies of release
1.2's RTL with single rules of the patch put in, and ``cross_channel`` run on each (on 2026-12-22,
the copies and binaries outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - RTL
     - ``cross_channel``
   * - release 1.2
     - PASS
   * - release 1.2 and the held fill at the threshold
     - PASS
   * - release 1.2 and the fill pointer
     - PASS
   * - release 1.2, the fill pointer and blind victims allocating as ordinary misses
     - FAIL, stuck with throttles 11, 29 and 30 reads out, the oldest for 20,001 cycles

The blind victims' rule was dropped as well (commit 555b295), so ECO 2 is now the held fill at
the threshold and the fill pointer. With both, release 1.2's bench passed every run but nine, which
failed on its model's table tags (for example ``table read tag 40 of sc1 bank 18 ... the model
expects row 0x007f entry 0`` in ``backpressure``), since that model still fills lowest entry
first. The ECO's test patch brings the model to the fill pointer.

By reasoning, a held fill of a victim's miss can keep one of the miss entries that the second
offer condition counts for the next request's victims, so the head is held and the throttle stays
high until a blind request or the next window start. The specification lists it as a known
limitation. No run has shown it.

The layouts of the smaller patch (``make eco2-final``, commit 2ac2f1d) add 12 flops per grade and
meet the flow's routed timing without rework:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - DDR5-6400
     - DDR5-7200
   * - patch cells (trial: ``make eco2-trial``)
     - 859 (859)
     - 855 (855)
   * - start cells removed
     - 8
     - 11
   * - nets rerouted
     - 1,431
     - 1,752
   * - routed setup / hold (flow, SS / FF)
     - +26.0 ps / +7.1 ps
     - +6.0 ps / +5.1 ps after 8 swaps
   * - sign-off ``rtl``, ``equiv``
     - PASS 7 of 7, PASS 6 of 6
     - PASS 7 of 7, PASS 6 of 6

The ``rtl`` item notes that 8 of 27,204 compare points (``free_entries[1]`` to ``[4]`` of both
subchannels) rest on 20,000 random cycles rather than a proof. ``make eco2-own`` passed at
DDR5-6400 (9 of 9).

The test patch was brought to the same rules (merged in 8dead5c): the model keeps the held fills
at the threshold and the fill pointer and follows release 1.2 for reserved and blind victims.
``deferred_victim`` lost its checks of the backed entries and of the blind victims' rule, and
checks instead that the throttle is high before the victims' fills. A model fault that left
``spacing`` waiting on an open entry (a fill that freed its entry before its slot phase was known
never settled its row) was mended in the test patch; the same code is in release 1.2's model and
was not run there with the fix. ``make eco2-bench`` (optimised build, the worktree of the test
patch at 6c0c447) passed all 35 runs, the longest ``ctrl_after_reset`` at 4.38 s and
``deferred_victim`` at 2.81 s; in ``deferred_victim`` the four victims got 4 to 5 requests over 25
rounds, and no row went more than 9 activates without a request (T + M = 24).
``make eco2-bench-release`` failed both ECO runs on release 1.2's RTL, as it must:

.. code-block:: text

   deferred_victim  BENCH FAIL  cycle 1477: table read tag 0 of sc0 bank 10 rows 0x0084..+3, the
                                model expects row 0x0086 entry 1 (then write-backs of the victims
                                with counts 8 to 11 at or above T = 8, from cycle 26342)
   fill_order       BENCH FAIL  cycle 567: fill_order: the fill of row 0x0181, a miss of cycle 542,
                                went before that of entry 20, ready since cycle 533

``make eco2-bench-faults``: ``fill_deferred`` fails ``deferred_victim`` with the same errors,
``fill_lowest_first`` and ``pointer_stuck`` fail ``fill_order`` at cycle 567.

Weaknesses of the test patch, as found:

* On release 1.2 and under ``fill_deferred`` the first error of ``deferred_victim`` is a model
  mismatch, not the margin check; the write-back check at T follows, and the margin check never
  fires because the run reaches its watchdog in round 11 of 25. The cause of the first mismatch
  was not traced.
* The check that the queue is at its low mark before the victims' fills only looks at the
  throttle, which other causes can raise.

Release run of f947e6b
----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of f947e6b beside the locked limits
(started 2026-12-22 21:01 UTC, build folder on this machine). Both base layouts came out equal to
release 1.1's (``base-sums``), ECO 1 and ECO 2 gave for each grade the same figures as the main
tree's builds above, and the own checks of both ECO 2 layouts passed 9 of 9. The sign-offs:

.. code-block:: text

   SIGNOFF FAIL act_tracker_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   SIGNOFF FAIL act_tracker_7200_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   failed steps: sign-off-act_tracker_eco2 sign-off-act_tracker_7200_eco2
   26 passed, 2 failed

The one failed item of each is the record check. For ``act_tracker_eco2``:

.. code-block:: text

   ERROR record  0 of 1 items passed
         error run: runs/signoff.csv has no row for act_tracker_eco2: run once with --record, and commit it

The configurations' figures had never been recorded. While the DDR5-7200 sign-off was still
running, ``signoff run CONFIG --only size,slack,routing,power,constrained,exceptions,bench
--record`` was run on the release run's layouts in the same clone, and wrote 35 figures per
configuration into that clone's ``runs/signoff.csv``. The DDR5-7200 sign-off read the file at its
end, so its record check compared against those rows: 35 figures lay within 2% and three were
missing (``fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
cell_area_um2, core_area_um2, die_area_um2``). That check was therefore not run on an unchanged
clone. The three areas were recorded with ``--only placement,grid,macros --record``, and all 38
figures per configuration committed (cc76269, 7c6d8c2), among them

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``act_tracker_eco2``
     - ``act_tracker_7200_eco2``
   * - setup / hold slack (SS / FF)
     - +37.7 ps / +6.9 ps
     - +28.1 ps / +7.5 ps
   * - power
     - 42.86 mW
     - 48.09 mW
   * - wire length
     - 356,332 um
     - 358,390 um
   * - synthesized cells of the patched RTL
     - 33,599
     - 33,471

So ECO 2 is not signed off. What is left is a release run of a commit that holds these rows; no
other check of either configuration failed in this run. The mutant check passed in both with two
survivors that have no better test yet: ``u_sc0.u_cache.write_room`` stuck at 1 in the write-back
choice of ``row_cache`` (survivor 30), and the inverted ``read_cycle`` branch of a lane's
``stage_fill`` (survivor 91). The whole CI (``make test``) was not run
in this session; its ECO 2 steps were run one by one (the sign-off's lock, design and bench of
``act_tracker_eco2``, 3 of 3 checks passed on the main tree's build; ``make eco2-bench-release``
in the test patch's worktree).
