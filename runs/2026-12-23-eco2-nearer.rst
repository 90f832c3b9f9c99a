ECO 2: landed again, reviewed, and the nearer-only fill rule
============================================================

The commits of 2026-12-22 that held ECO 2's end state did not reach the repository
(runs/2026-12-22-eco2.rst). Their content landed again on 2026-12-23 as effa4d3 to 6deba41, with
one fix to ``make test``. The plan of ECO 2 was then reviewed, and its finding G3 changed the RTL:
only the fill candidate nearer to the pointer goes. Everything below was run on this machine on
2026-12-23.

CI
--

CI on the state of 2026-12-22 had failed one step: ``make test`` made only ECO 2's patched copy, so
the ECO 1 function check found no ``build/eco1/src/rtl/sync_cell.sv``. ``make test`` now makes both
copies first (b05e3a7). ``.ci/run`` in a fresh clone of b7d5434 with an empty HOME:

.. code-block:: text

   15 passed, 0 failed
   real    52m56.190s

The machine was running a release run and two bench builds beside it. CI's aim is 20 minutes,
which this run missed.

Release run of 6deba41, stopped
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 6deba41 (started 04:12 UTC) rebuilt
both base layouts equal to release 1.1's and gave the same ECO 1 and ECO 2 figures as the run of
2026-12-22:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO 2 layout
     - DDR5-6400
     - DDR5-7200
   * - patch cells, removed start cells
     - 859, 8
     - 855, 11
   * - nets routed again
     - 1,431
     - 1,752
   * - routed setup / hold (flow report)
     - +26.0 / +7.1 ps
     - +6.0 / +5.1 ps after 8 threshold swaps

It was stopped by hand at 05:21 UTC, when the review below had changed the RTL. By then 26 checks
of ``act_tracker_eco2`` had passed and none had failed; gatesim, mutants, ir, goals and record had
not finished, and the DDR5-7200 sign-off had not started. It is not a release run.

Design review
-------------

A reviewer who had only the requirements and the specification worked cases through ECO 2's rules
and found five faults, G1 to G5 in the design review. The major one, G3: a fill that went beside an
activate on the other macro, while that macro's candidate was nearer, left the pointer in place. A
held fill becomes a candidate again with two write-queue entries free, so with the queue at its
low mark it went beside such activates again and again and passed a waiting fill of its macro
each time. The interface's promise that other fills pass a waiting fill at most once did not hold.
The others changed wording and derivations only (G1 the hold floor counted from the take, G2 a join
in the fill's room, G4 the held-victim-fill limitation, G5 the cycle of the registered nearer
choice).

The nearer-only fill rule
-------------------------

Only the candidate nearer to the pointer goes, and only when the slot's activate leaves its macro
free, so every fill moves the pointer past itself (``eco/eco2/rtl.patch``, miss unit).
``fill_wait_bounded`` now leaves out the slots of victim activates on either macro, since one on the
nearer candidate's macro holds the slot's fill. The ECO takes over lane 1's use term as well as lane
0's, with no new flop. The fill wait of 122 cycles and the least ``HOLD_CYCLES`` of L + 135 stay:
within a held-head episode activates take at most 7 slots, inside the 30 that the figure allows.

Layouts (``make eco2-final``, each grade's ECO 1 layout rebuilt from nothing in the branch's build
folder):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 6400 before
     - 6400 now
     - 7200 before
     - 7200 now
   * - patch cells
     - 859
     - 853
     - 855
     - 847
   * - removed start cells
     - 8
     - 8
     - 11
     - 11
   * - nets routed again
     - 1,431
     - 1,359
     - 1,752
     - 1,639
   * - threshold swaps of the closing stage
     - 0
     - 0
     - 8
     - 0
   * - sign-off setup slack (SS)
     - +37.7 ps
     - +34.1 ps
     - +28.1 ps
     - +30.6 ps
   * - sign-off hold slack (FF)
     - +6.9 ps
     - +6.9 ps
     - +7.5 ps
     - +7.5 ps
   * - synthesized cells of the patched RTL
     - 33,599
     - 32,912
     - 33,471
     - 33,009

"Before" is the two-rule form (release runs of 2026-12-22 and 6deba41). The sign-off's layout
checks (rebuilt, size, placement, structure, grid, crossings, equiv, macros, electrical,
parasitics, frozen, slack, corners, lvs, rtl, routing, exceptions, constrained, clocks, sdc, drc)
passed 21 of 21 in each configuration, run with ``--only`` and ``--record`` on the branch's
layouts. In the first DDR5-6400 run power and ir did not build their bench: the test patch in
progress read signals inside the design, which a netlist does not keep.

Tests
-----

The test patch follows the rule in the reference model, adds the run ``fill_retry`` (a fill at T
between the pointer and a waiting fill of its macro, held whenever it goes beside an activate) and
an in-turn check in every run: while an entry's fill is ready, no other entry's fill issues twice.
That check reads the miss units' signals, so only the project's RTL bench builds it
(``ECO2_FILL_MONITOR``); the sign-off's bench, which also runs on netlists, checks ``fill_retry``'s
request alone. The fault patch ``fill_beside`` puts the old rule back:

.. code-block:: text

   ERROR cycle 1531: sc0 fill of entry 8 issued a second time while the fill of entry 6 waited, ready since cycle 1518

The two tests for the mutation check's survivors are in runs/2026-12-23-eco2-survivors.rst, and
were merged into this branch.

``make eco2-bench`` on the merged branch (b6fbf99), built unoptimised: 37 of 37 runs BENCH PASS,
9 min 14 s with the build. The workload run at seeds 1 to 24 gave 0 throttle cycles at every seed.

``make eco2-bench-faults`` (31 min, five builds): every fault patch ends BENCH FAIL.

.. code-block:: text

   fill_beside         fill_retry       ERROR cycle 1531: sc0 fill of entry 8 issued a second time while the fill of entry 6 waited, ready since cycle 1518
   fill_deferred       deferred_victim  ERROR cycle 1477: table read tag 0 of sc0 bank 10 rows 0x0084..+3, the model expects row 0x0086 entry 1
   fill_lowest_first   fill_order       ERROR cycle 561: sc0 fill of entry 0 issued a second time while the fill of entry 20 waited, ready since cycle 533
   pointer_stuck       fill_order       ERROR cycle 561: sc0 fill of entry 0 issued a second time while the fill of entry 20 waited, ready since cycle 533
   write_room_ignored  fill_write_full  ERROR cycle 1335: fill_write_full: no request for row 0x5029, the dirty way of the fill of row 0xca29 on macro 1, with the write queue full

``make eco2-bench-release`` (7 min): the three runs of the mend fail on release 1.2's RTL.

.. code-block:: text

   deferred_victim  BENCH FAIL  ERROR cycle 1477: table read tag 0 of sc0 bank 10 rows 0x0084..+3, the model expects row 0x0086 entry 1
   fill_order       BENCH FAIL  ERROR cycle 561: sc0 fill of entry 0 issued a second time while the fill of entry 20 waited, ready since cycle 533
   fill_retry       BENCH FAIL  ERROR cycle 1629: table read tag 5 of sc0 bank 46 rows 0x309c..+3, the model expects row 0x309c entry 16

On release 1.2 ``fill_retry`` first fails on a model mismatch, since the model holds the fill at T
that release 1.2 defers; later in that run the row's request is missing altogether.

Equivalence of act_tracker_7200_eco1, tried again
-------------------------------------------------

``signoff run signoff/act_tracker_7200_eco1.toml --only equiv`` on that grade's ECO 1 layout,
rebuilt here, with signoff 1.6d gave the same result as before:

.. code-block:: text

   error registers: 4 of 8393 registers' next states are undecided: u_sc1.u_miss.free_entries[1], u_sc1.u_miss.free_entries[2], u_sc1.u_miss.free_entries[3], u_sc1.u_miss.free_entries[4]

The item now stands in ``tb/pending`` as a tool row, as the locked list allows.

Sign-off checks of the nearer-only form
---------------------------------------

Beside the layout checks, ``signoff run CONFIG --only design,bench,power,ir --record`` on the
branch's layouts (the DDR5-6400 run also had lock, which found no locked folder beside the
branch's worktree):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``act_tracker_eco2``
     - ``act_tracker_7200_eco2``
   * - design, bench
     - 14 of 14, 16 of 16
     - 14 of 14, 16 of 16
   * - power, ir
     - 4 of 4 (42.85 mW), 2 of 2
     - 4 of 4 (48.08 mW), 2 of 2

The bench figures equal the two-rule form's but ``bench_table_stall_throttle_cycles``, 1,280
against 1,282.

``signoff run signoff/act_tracker_eco2.toml --only gatesim,coverage,mutants`` on the same layout
passed all three: gatesim 24 of 24 items, coverage 3 of 3, mutants 2 of 2 with the one survivor
that ``make eco2-stage-fill`` proves changes no port (3,374 s). These checks were not run for
``act_tracker_7200_eco2``. Across these ``--only`` runs every check of ``act_tracker_eco2`` has
passed but lock (no locked folder beside the worktree), goals and record, which need one whole
run; the not-applicable antenna, levels and faults aside. The frozen check's figures, read from
its reports, lie within the configurations' goals:

.. code-block:: text

   act_tracker_eco2       cells_added 1027 (max 1400)  cells_removed 8 (8)   cells_resized 0 (0)   cells_moved 0 (0)  nets_rerouted 1632 (2200)
   act_tracker_7200_eco2  cells_added 1222 (max 1400)  cells_removed 11 (11) cells_resized 0 (20)  cells_moved 0 (0)  nets_rerouted 1798 (2600)

Release run of 99be215
----------------------

99be215 is the two-rule form of ECO 2 with the tests for the mutation check's survivors
(``fill_write_full``, ``make eco2-stage-fill``) and the tool row for ``act_tracker_7200_eco1``.
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside the locked limits, started at
06:19 UTC, on a machine that also ran the nearer-only form's bench and sign-off checks. Both base
layouts came out equal to release 1.1's, and ECO 1 and ECO 2 gave the same figures as in the run
of 6deba41 above. The own checks of both ECO 2 layouts passed 9 of 9 in each grade.

.. code-block:: text

   SIGNOFF PASS act_tracker_eco2: 31 passed; not applicable: antenna, levels, faults
   PASS  record       40 of 40 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 91 (control): .../eco2/src/rtl/row_cache.sv:161: the value after 'if (!read_cycle) begin' inverted, in the logic of u_sc0.u_cache.lane[1].stage_fill

The DDR5-6400 sign-off took 6,859 s, most of it building benches. With ``fill_write_full`` the
write-back survivor of 2026-12-22 is caught. The one survivor left is the ``stage_fill`` mutant
that ``make eco2-stage-fill`` proves changes no port. The DDR5-7200 sign-off,
``act_tracker_7200_eco2``, started at about 08:26 UTC, passed 20 checks up to sdc and then ended
with no verdict line and no report.json; the make counted it failed (``27 passed, 1 failed``).
The cause was not found. That configuration is not signed off by this run.

CI of fa82b65 (``.ci/run``, empty HOME, beside the release run): 15 passed, 0 failed, 44 min 52 s.
