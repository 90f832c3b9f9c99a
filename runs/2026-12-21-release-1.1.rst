Release 1.1
===========

Release 1.1 adds the DDR5-7200 grade (``act_tracker_7200``, ``mc_clk`` at 900 MHz) to the
DDR5-6400 grade of release 1.0. Its release run is ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 3b7489d beside the locked limits, started 2026-12-21 02:58 UTC. It built the
DDR5-6400 floorplan, then both grades' layouts and views side by side from synthesis, then ran the
sign-off of ``act_tracker`` and of ``act_tracker_7200`` under the release bars one after the other,
with the project's own checks of both grades beside them. ``tb/pending`` was empty. The record that
the release compares with was written before it: the DDR5-6400 rows are release 1.0's, and the
DDR5-7200 rows come from the grade's record run at cf8485a and its power run at 491c562
(runs/2026-12-20-ddr5-7200-closure.rst).

DDR5-6400 layout unchanged
--------------------------

The release run's DDR5-6400 synthesized netlist, placed DEF, final DEF and final netlist are byte
for byte equal to those of a rebuild of 0ef0cc2, whose layout is release 1.0's (the committed LEF
and Liberty are held equal by the sign-off's rebuilt check). The GDS differs only in the time
stamps of its library record and its 265 structure records. The DDR5-7200 layout of the release
run is byte for byte equal to the one that the record run judged.

Sign-off of act_tracker (DDR5-6400)
-----------------------------------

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

Its figures are release 1.0's: setup +67.7 ps at SS, +275.5 ps at TT and +371.8 ps at FF, +474.3 ps
at SS in shift; hold +5.9 ps at FF and +25.4 ps at SS; power 42.78 mW; IR drop 0.598%; 38,084
placed cells.

Own checks of both grades
-------------------------

All 26 passed (13 a grade), beside the sign-offs:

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

Sign-off of act_tracker_7200 (DDR5-7200)
----------------------------------------

The sign-off of ``act_tracker_7200`` started at 04:36 UTC, after that of ``act_tracker``. When the
run was stopped, at 05:04 UTC, it had passed these checks, the frozen check among them; the
others (equivalence, the SDC checks, clocks, the netlist and RTL runs, bench, coverage, mutants,
DRC, power, IR drop, goals and record) had not ended, and the run was stopped before its end:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 101 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  macros       11 of 11 items passed, 189 s
   PASS  crossings    9 of 9 items passed, 259 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        42 of 42 items passed, 314 s
   PASS  corners      11 of 11 items passed, 318 s
   PASS  frozen       3 of 3 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 487 s

The DDR5-7200 grade is therefore not signed off under the release bars. Its record run at cf8485a
and power run at 491c562 passed every check on the same layout (runs/2026-12-20-ddr5-7200-closure.rst),
but only a release run that ends with SIGNOFF PASS for both configurations signs the grade off.

Beside the release run
----------------------

``make bench`` ran whole on 3b7489d in a clone of its own: 29 of 29 runs passed (3,671 s, most of
it the build of the testbench). The same build with ``PERIOD_NS=1.111``, ``mc_clk`` at the
DDR5-7200 period, passed 28 of 29; ``registers`` failed as in the run at b049d9c:

.. code-block:: text

   ERROR cycle 1182: STATUS reads 0x00000001, expected 0x00000100
   BENCH FAIL

The read is the first STATUS read after tracking starts, issued as the throttles fall at the end of
the first window start. The interface lets such a read go either way, because the register slave
sees the core's state through a synchroniser; at 1,111 ps the read falls on the not-ready side. The
testbench is locked, so the run stays a listed miss of the grade. The sign-off's own bench runs use
the design's first clock (1.25 ns) for both configurations.

The DRC check ran alone on both grades' layouts in the working tree, whose final DEF and netlist
are byte for byte equal to the release run's and whose GDS differs from it only in time stamps,
with two more draws of windows each,
``signoff run ... --only drc --seed 41`` and ``--seed 53``. All four passed:

.. code-block:: text

   act_tracker       seed 41  PASS  drc  3 of 3 items passed, 1061 s
   act_tracker_7200  seed 41  PASS  drc  3 of 3 items passed, 788 s
   act_tracker       seed 53  PASS  drc  3 of 3 items passed, 861 s
   act_tracker_7200  seed 53  PASS  drc  3 of 3 items passed, 1046 s
