Release 1.1
===========

Release 1.1 adds the DDR5-7200 grade (``act_tracker_7200``, ``mc_clk`` at 900 MHz) to the
DDR5-6400 grade of release 1.0. Its release run is ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 70d6a25 beside the locked limits, started 2026-12-21 05:46 UTC and ended
08:33 UTC (167 min). It built the DDR5-6400 floorplan, then both grades' layouts and views side by
side from synthesis, then ran the sign-off of ``act_tracker`` and of ``act_tracker_7200`` under the
release bars one after the other, with the project's own checks of both grades beside them.
``tb/pending`` was empty. Both sign-offs ended with SIGNOFF PASS, and the run's last line counted
30 of 30 steps passed, 0 failed.

A first release run, from a clean clone of 3b7489d, signed off ``act_tracker`` and passed the own
checks of both grades, but was stopped while the sign-off of ``act_tracker_7200`` ran (last
section). Commit 70d6a25 differs from 3b7489d only in README.rst, runs/ and tools/README.rst,
which no build step reads.

The record that the release compares with was written before it: the DDR5-6400 rows of
runs/signoff.csv are release 1.0's, and the DDR5-7200 rows come from the grade's record run at
cf8485a and its power run at 491c562 (runs/2026-12-20-ddr5-7200-closure.rst).

Layouts
-------

The release run's DDR5-6400 synthesized netlist, placed DEF, final DEF and final netlist are byte
for byte equal to those of a rebuild of 0ef0cc2, whose layout is release 1.0's (the committed LEF
and Liberty are held equal by the sign-off's rebuilt check). The GDS differs only in the time
stamps of its library record and its 265 structure records. The DDR5-7200 final DEF and netlist
are byte for byte equal to those that the record run judged, and its GDS differs only in the time
stamps (library record and 269 structure records). Both grades' layouts are also equal to those of
the first release run at 3b7489d in the same way.

Sign-off of act_tracker (DDR5-6400)
-----------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 406 s
   PASS  slack        42 of 42 items passed, 436 s
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  rtl          7 of 7 items passed, 2582 s
   PASS  clocks       16 of 16 items passed, 3381 s
   PASS  bench        16 of 16 items passed, 3498 s
   PASS  coverage     3 of 3 items passed, 3618 s
   PASS  drc          3 of 3 items passed, 3701 s
   PASS  mutants      2 of 2 items passed, 3828 s
   PASS  gatesim      24 of 24 items passed, 4521 s
   PASS  power        4 of 4 items passed, 5064 s
   PASS  ir           2 of 2 items passed, 5265 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS act_tracker: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are release 1.0's: setup +67.7 ps at SS, +275.5 ps at TT and +371.8 ps at FF, +474.3 ps
at SS in shift; hold +5.9 ps at FF and +25.4 ps at SS; power 42.78 mW; IR drop 0.598%; 38,084
placed cells. Its report differs from that of the first release run only in the seconds of each
check, the bench's simulation time and the GDS's checksum.

Sign-off of act_tracker_7200 (DDR5-7200)
----------------------------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  slack        42 of 42 items passed, 272 s
   PASS  corners      11 of 11 items passed, 276 s
   PASS  frozen       3 of 3 items passed, 292 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 2424 s
   PASS  bench        16 of 16 items passed, 2629 s
   PASS  clocks       16 of 16 items passed, 3039 s
   PASS  coverage     3 of 3 items passed, 3140 s
   PASS  drc          3 of 3 items passed, 3398 s
   PASS  mutants      2 of 2 items passed, 3524 s
   PASS  gatesim      24 of 24 items passed, 4176 s
   PASS  power        4 of 4 items passed, 4296 s
   PASS  ir           2 of 2 items passed, 4467 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS act_tracker_7200: 31 passed; not applicable: antenna, levels, faults

Its figures are those of the grade's record: setup +51.4 ps at SS, +229.8 ps at TT and +323.6 ps
at FF in func, +367.3 ps at SS in shift; hold +25.8 ps at SS, +15.7 ps at TT and +9.0 ps at FF;
power 47.99 mW (40.89 mW of it the SRAMs' stated share); IR drop 0.670% (4.69 mV); 38,036 placed
cells, 31,877 from synthesis; 0 router violations; coverage 100% of lines and 98.9% of branches;
mutants 100% and 95% in control (survivor 90); hit latency 7 cycles, fill latency 120 cycles, miss
rate 0.125, 10,240 workload activates (the bench at 1.25 ns). The frozen check held the grade's
pins, pin order and outline equal to the DDR5-6400 final layout.

Own checks of both grades
-------------------------

All 26 passed (13 a grade), beside the sign-offs, with the same lines as in the first release run:

.. code-block:: text

   == 6400
   ok   mc_clk_insertion       max 238.8 ps at u_sc1.u_cache.u_rcc1.u_ram/clk, min 211.7 ps at u_table_port.tbl_wr_data[38]$_SDFF_PP0_/CLK, limit 350 ps
   ok   mc_clk_skew            27.1 ps over 8141 sinks, limit 80 ps
   ok   start_utilization      51.89%: 31447 synthesized cells 4926 um2, 5460 taps and end caps 159 um2, 8 macros 11842 um2, core 32620 um2
   ok   slvt_share             3.9%: 1487 SLVT, 33493 RVT, 3104 LVT of 38084 cells, limit 32%
   SCAN PASS: 16 chains
   RESET PASS
   largest optimism of the model: 6.3 ps (limit 10.0 ps)
   == 7200
   ok   mc_clk_insertion       max 233.6 ps at u_sc1.u_cache.u_rcc0.u_ram/clk, min 207.4 ps at u_sc1.u_intake.issue_bank[4]$_DFFE_PP_/CLK, limit 350 ps
   ok   mc_clk_skew            26.2 ps over 8141 sinks, limit 80 ps
   ok   start_utilization      52.02%: 31877 synthesized cells 4968 um2, 5460 taps and end caps 159 um2, 8 macros 11842 um2, core 32620 um2
   ok   slvt_share             4.2%: 1598 SLVT, 32714 RVT, 3724 LVT of 38036 cells, limit 32%
   SCAN PASS: 16 chains
   RESET PASS
   largest optimism of the model: 7.2 ps (limit 10.0 ps)

Each grade's fault runs failed as they must: the three layout checks on faulty copies (4, 2 and 1
lines as expected), the broken chain (``SCAN FAIL: 1 of 16 chains``), the control flop without reset
(``RESET FAIL: 585 misses``), the abstract with a closed keep-out (5 lines), and the model against
the timing with a driver on every port (30.8 ps for DDR5-6400, 29.3 ps for DDR5-7200, against the
10 ps bound). The rule-check reports beside both grades' views read 0 in all three classes.

Beside the release run
----------------------

``make bench`` ran whole on 70d6a25 in a clone of its own with a new build folder: 29 of 29 runs
passed (3,740 s, most of it the build of the testbench). The same build with ``PERIOD_NS=1.111``,
``mc_clk`` at the DDR5-7200 period, passed 28 of 29; ``registers`` failed as in the runs at b049d9c
and 3b7489d:

.. code-block:: text

   ERROR cycle 1182: STATUS reads 0x00000001, expected 0x00000100
   BENCH FAIL

The read is the first STATUS read after tracking starts, issued as the throttles fall at the end of
the first window start. The interface lets such a read go either way, because the register slave
sees the core's state through a synchroniser; at 1,111 ps the read falls on the not-ready side. The
testbench is locked, so the run stays a listed miss of the grade. The sign-off's own bench runs use
the design's first clock (1.25 ns) for both configurations.

DRC draws
---------

The DRC check then ran alone on both grades' layouts of the release run (its build folder in the
clean clone of 70d6a25), with two more draws of 68 windows each,
``signoff run signoff/CONFIG.toml --only drc --seed 41`` and ``--seed 53``, two at a time. All four
passed:

.. code-block:: text

   act_tracker       seed 41  PASS  drc  3 of 3 items passed, 846 s
   act_tracker_7200  seed 41  PASS  drc  3 of 3 items passed, 836 s
   act_tracker       seed 53  PASS  drc  3 of 3 items passed, 877 s
   act_tracker_7200  seed 53  PASS  drc  3 of 3 items passed, 868 s

The same two draws had passed on the working tree's layouts of 3b7489d (1061, 788, 861 and 1046 s),
which are equal to these but for the GDS's time stamps. With the sign-off's default draw, each
grade's layout has passed three draws of 68 of the die's 338 windows; the whole die has not been
checked in one run.

The first release run, at 3b7489d
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 3b7489d started 2026-12-21 02:58
UTC. It built both grades' layouts, equal to those above, signed off ``act_tracker`` with the same
figures and passed the own checks of both grades, 26 of 26, with the same lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 660 s
   PASS  clocks       16 of 16 items passed, 1297 s
   PASS  bench        16 of 16 items passed, 3413 s
   PASS  drc          3 of 3 items passed, 4091 s
   PASS  mutants      2 of 2 items passed, 4184 s
   PASS  gatesim      24 of 24 items passed, 4982 s
   PASS  power        4 of 4 items passed, 5057 s
   PASS  ir           2 of 2 items passed, 5226 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS act_tracker: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off of ``act_tracker_7200`` started at 04:36 UTC. When the run was stopped with the
session, at 05:04 UTC, it had passed lock, rebuilt, size, placement, design, structure, grid,
macros, crossings, parasitics, electrical, slack, corners, frozen and lvs (15 checks); the others
had not ended. ``make bench`` ran whole on 3b7489d beside it: 29 of 29 passed (3,671 s), and 28 of
29 with ``PERIOD_NS=1.111`` (``registers`` failed as above).
