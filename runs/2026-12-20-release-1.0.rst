Release 1.0
===========

Release 1.0 of ``act_tracker`` is commit 57aed7e. ``make signoff SIGNOFF_FLAGS=--release`` ran
from a clean clone of it beside the locked limits, with every layout step rebuilt from synthesis
(flow about 9 min at 8 threads), the whole sign-off under the release bars, and the project's own
checks with their fault runs. ``signoff/pending`` was empty.

The sign-off refuses ``--release`` together with ``--record`` ("CI and releases compare figures
with the record; write it in a run of your own"), so a first attempt at 32f80d4 with both stopped
at once, while its own checks passed 13 of 13. The record was then renewed by a bench-only run
(``signoff run --record --only bench`` at 32f80d4, 35.7 min), which wrote the two new figures of
``table_stall`` and ``table_stall_held`` into ``runs/signoff.csv``. It was committed as 57aed7e,
after the merge of the run ``held_fill_order``. The layout scripts, constraints and RTL are those of bd92e82, so the
layout is the one of the closure run (runs/2026-12-20-closure-run.rst).

The run took 93.5 min: flow and views about 9 min, the sign-off 82 min (bench 49 min, netlist
runs 74 min and power 79 min, side by side with a bench-only run of another branch for the
first 15 min), and the own checks 5 min.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        42 of 42 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  bench        16 of 16 items passed, 2949 s
   PASS  coverage     3 of 3 items passed, 3055 s
   PASS  drc          3 of 3 items passed, 3207 s
   PASS  mutants      2 of 2 items passed, 3329 s
   PASS  gatesim      24 of 24 items passed, 4437 s
   PASS  power        4 of 4 items passed, 4740 s
   PASS  ir           2 of 2 items passed, 4942 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS act_tracker: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks, in the order of ``make signoff``:

.. code-block:: text

   ok   mc_clk_insertion       max 238.8 ps at u_sc1.u_cache.u_rcc1.u_ram/clk, min 211.7 ps at u_table_port.tbl_wr_data[38]$_SDFF_PP0_/CLK, limit 350 ps
   ok   mc_clk_skew            27.1 ps over 8141 sinks, limit 80 ps
   ok   start_utilization      51.89%: 31447 synthesized cells 4926 um2, 5460 taps and end caps 159 um2, 8 macros 11842 um2, core 32620 um2; target 52%, accepted 51.5% to 52.5%; 0 statements not read
   ok   slvt_share             3.9%: 1487 SLVT, 33493 RVT, 3104 LVT of 38084 cells, limit 32%; 0 cells of no known flavour
   SCAN PASS: 16 chains
   RESET PASS
   fault manufacturing: caught, 4 lines as expected
   fault clocks: caught, 2 lines as expected
   fault cells: caught, 1 lines as expected
   SCAN FAIL: 1 of 16 chains      (the broken-chain copy, as it must)
   RESET FAIL: 585 misses         (the copy without the throttle's reset, as it must)
   fault abstract: caught, 5 lines as expected
   largest optimism of the model: 6.3 ps (limit 10.0 ps)
   largest optimism of the model: 30.8 ps (limit 10.0 ps)   (against the timing with a driver on every port, as it must)
   14 passed, 0 failed

The count of 14 is the sign-off and the 13 own checks.

Views and rule-check report
---------------------------

``make views`` wrote the GDS, the LEF, the routed netlist, the SDC of both modes, and Liberty and
SPEF at SS and FF into ``build/flow/views``. The sign-off's ``rebuilt`` check held the committed
LEF and both Liberty files equal to the rebuilt ones (3 of 3). The abstract check on the written
LEF:

.. code-block:: text

   ok   pins_left          234 pins from 2.028 to 125.484 um, closest 0.528 um; 124.0 um of room, 0.530 um a pin
   ok   pins_bottom        228 pins from 76.668 to 155.772 um, closest 0.096 um; 80.0 um of room, 0.351 um a pin
   ok   pins_top           152 pins from 2.172 to 72.924 um, closest 0.096 um; 71.0 um of room, 0.467 um a pin
   ok   keepout_M1         0.000 um2 of obstruction in the keep-out     (and the same on M2 to M7)
   ok   reserved_M6        507 of 507 reserved tracks open, 0 blocked ; 20721.29 um2 of obstruction, 20721.29 um2 expected
   ok   reserved_M7        1006 of 1006 reserved tracks open, 0 blocked ; 20714.27 um2 of obstruction, 20714.27 um2 expected
   ok   supply_VDD         POWER, 12 shapes on M9, 2452.4 um2
   ok   supply_VSS         GROUND, 12 shapes on M9, 2452.4 um2

The hand-off rule-check report (``make views-rules``, ``build/flow/views/manufacturing.rpt``),
with the sign-off's DRC and LVS items of the same run beside it:

.. code-block:: text

   ok   trunk_layers           0 trunk nets without wires, 0 trunk shapes off M6/M7 outside pin access, 0.000 um of wire; 3980.3 um of trunk wire on M6/M7, 7477 pin access shapes
   ok   reserved_M6            0 shapes on reserved tracks
   ok   reserved_M7            0 shapes on reserved tracks
   ok   padding                0 pairs of cells closer than 1 site beside a padded cell, 21706 padded cells
   drc  deck       ran 258 rules; 0 violations (68 of the die's 338 windows; 37,584 markers in 14 rules that stock blocks break too, not judged)
   drc  gds        0 wires, vias or pins of the database missing from the GDS, 0 cells differ
   lvs  opens      0 of 39944 nets open
   lvs  shorts     0 shorts
   lvs  ports      0 of 616 ports lack their label on their pin
   lvs  wells      0 n-wells reach no tap

The timing model against the flat block under the model's own constraints (``make
model-compare``) is the table of runs/2026-12-20-handoff-views.rst, unchanged: the model is at
most 6.3 ps optimistic at any port.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (bd92e82)
     - Release (57aed7e)
   * - Setup, func, SS / TT / FF
     - +67.7 / +275.5 / +371.8 ps
     - +67.7 / +275.5 / +371.8 ps
   * - Setup, shift, SS
     - +474.3 ps
     - +474.3 ps
   * - Hold, SS / TT / FF
     - +25.4 / +13.9 / +5.9 ps
     - +25.4 / +13.9 / +5.9 ps
   * - Placed cells, cell area
     - 38,084, 6,159 um2
     - 38,084, 6,159 um2
   * - Power, workload at TT; IR drop, VDD
     - 42.78 mW; 0.598%
     - 42.78 mW; 0.598%
   * - Coverage, lines and branches
     - 100% of 808, 98.7% of 371
     - 100%, 98.9%
   * - Mutants, all and control
     - 29 of 30 (16 survived), 19 of 20 (90 survived)
     - 30 of 30, 19 of 20 (90 survived)
   * - Bench entries, runs in them
     - 12, 25
     - 12, 29
   * - Throttle cycles of the workload; hit latency
     - 0; 7 cycles
     - 0; 7 cycles

Mutant 16 was caught by the entry that holds ``backpressure`` and ``held_fill_order``. Survivor
90 cannot be seen at a port (runs/2026-12-20-survivors-after-change.rst). The routed picture drawn
from the release's DEF (``make route-picture``) is byte for byte the committed one.

Not run or open
---------------

The DRC deck ran on the 68 windows that the sign-off samples by default; its other windows can be
drawn with the sign-off's ``--seed`` option, which was not used. SRAM timing, power and IR drop rest
on typical-only views and the stated macro power. ``make model`` was not part of the run; it fails
on ``table_first`` (finding 23, a listed miss), as run on its own at 3b3b840. ``make bench`` as a
whole was not run on the release commit; its runs passed in the simulator on the branches that added
them.
