Whole run of the changed design
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit bd92e82, with every
layout step rebuilt from synthesis (flow about 4 min at 8 threads, sign-off 65 min, own checks
about 5 min, 69.5 min in all). The sign-off gave SIGNOFF PASS and renewed ``runs/signoff.csv``,
and the own checks passed 12 of 12. The release bars (``--release``) were not run, because the
open item ``bench_backpressure`` in ``signoff/pending`` fails them by definition. The own checks'
reports name the commit as ``bd92e82-dirty``, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone by then.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        42 of 42 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 456 s
   PASS  bench        16 of 16 items passed, 2139 s
   PASS  coverage     3 of 3 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 2644 s
   PASS  exceptions   3 of 3 items passed, 2697 s
   PASS  gatesim      24 of 24 items passed, 3052 s
   PASS  power        4 of 4 items passed, 3468 s
   SIGNOFF PASS act_tracker: 29 passed; not applicable: frozen, antenna, levels, faults, record

   ok   mc_clk_insertion       max 238.8 ps at u_sc1.u_cache.u_rcc1.u_ram/clk, min 211.7 ps at u_table_port.tbl_wr_data[38]$_SDFF_PP0_/CLK, limit 350 ps
   ok   mc_clk_skew            27.1 ps over 8141 sinks, limit 80 ps
   ok   start_utilization      51.89%: 31447 synthesized cells 4926 um2, 5460 taps and end caps 159 um2, 8 macros 11842 um2, core 32620 um2; target 52%, accepted 51.5% to 52.5%; 0 statements not read
   ok   slvt_share             3.9%: 1487 SLVT, 33493 RVT, 3104 LVT of 38084 cells, limit 32%; 0 cells of no known flavour
   SCAN PASS: 16 chains
   RESET PASS
   ok   trunk_layers           0 trunk nets without wires, 0 trunk shapes off M6/M7 outside pin access, 0.000 um of wire; 3980.3 um of trunk wire on M6/M7, 7477 pin access shapes
   ok   reserved_M6            0 shapes on reserved tracks
   ok   reserved_M7            0 shapes on reserved tracks
   ok   padding                0 pairs of cells closer than 1 site beside a padded cell, 21706 padded cells
   13 passed, 0 failed

The last three ``ok`` lines are the hand-off rule-check report (``make views-rules``), written
beside the views in ``build/flow/views/manufacturing.rpt``. The fault copies of the
manufacturability, clock, cell and abstract checks were caught, and so were those of the scan
and reset runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f2965b5 (earlier release run)
     - bd92e82
   * - Setup, SS
     - +71.1 ps
     - +67.7 ps
   * - Hold, FF
     - +3.2 ps
     - +5.9 ps
   * - Synthesized / placed cells
     - 31,006 / 37,784
     - 31,447 / 38,084
   * - Power, workload at TT
     - 42.70 mW
     - 42.78 mW
   * - IR drop, VDD
     - 0.598%
     - 0.598%
   * - mc_clk skew, insertion at SS
     - 24.2 ps, 227.7 to 251.9 ps
     - 27.1 ps, 211.7 to 238.8 ps
   * - Coverage, lines and branches
     - 100% of 739, 99.4% of 327
     - 100% of 808, 98.7% of 371
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Exceptions, excepted endpoints
     - 8, 3,622
     - 10, 3,778
   * - Bench entries, runs in them
     - 11, 15
     - 12, 25

Not run or open
---------------

The release bars were not run. ``backpressure`` stays out of the bench list (``signoff/pending``).
The DRC deck ran on its 68 default windows of 338. The reference-model change merged after
bd92e82 (40760ea) passed the sign-off's bench check alone; coverage, mutants and the netlist runs
were not repeated on it. ``make model`` was not rerun in this run and fails on ``table_first``
(runs/2026-12-20-throttle-change.rst).
