Release run
===========

``make signoff`` was run at commit f2965b5, which adds the trunk repair of the ECO stage
(runs/2026-12-20-trunk-layers.rst) to the layout of the second whole sign-off run. It found the
tree clean, removed ``build/flow`` and ``build/sim``, rebuilt synthesis, layout, GDS and views
(about 4 minutes), and ran the whole sign-off and the project's own checks. It took 42 min 27 s.

.. code-block:: text

   SIGNOFF PASS act_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ok   trunk_layers           0 trunk nets without wires, 0 trunk shapes off M6/M7 outside pin access
   ok   reserved_M6            0 shapes on reserved tracks
   ok   reserved_M7            0 shapes on reserved tracks
   ok   padding                0 pairs of cells closer than 1 site beside a padded cell, 21770 padded cells
   ok   mc_clk_insertion       max 251.9 ps at u_table_port.tbl_wr_addr[35]$_SDFF_PP0_/CLK, min 227.7 ps
   ok   mc_clk_skew            24.2 ps over 8267 sinks, limit 80 ps
   ok   start_utilization      51.86%
   ok   slvt_share             4.7%: 1757 SLVT, 32978 RVT, 3049 LVT of 37784 cells, limit 32%
   SCAN PASS: 16 chains
   fault manufacturing: caught, 4 lines as expected
   fault clocks: caught, 2 lines as expected
   fault cells: caught, 1 lines as expected
   SCAN FAIL: 1 of 16 chains      (the broken-chain copy, as it must)
   RESET FAIL: 585 misses         (the copy without the throttle's reset, as it must)
   9 passed, 0 failed

The record check compared the run with ``runs/signoff.csv`` from the second whole run and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole run (3518131)
     - Release (f2965b5)
   * - Setup slack, func, SS / TT / FF
     - +55.4 / +318.9 / +413.8 ps
     - +71.1 / +306.6 / +398.3 ps
   * - Hold slack, func, SS / TT / FF
     - +19.9 / +8.7 / +4.0 ps
     - +19.1 / +7.9 / +3.2 ps
   * - mc_clk mean insertion at SS, skew, port-register skew
     - 227.2, 27.7, 15.2 ps
     - 232.6, 26.1, 15.7 ps
   * - IR drop, VDD
     - 0.598%
     - 0.598%
   * - Power, workload at TT
     - 42.67 mW
     - 42.70 mW
   * - Placed cells, cell area, utilization
     - 37,764, 6,142 um2, 55.6%
     - 37,784, 6,146 um2, 55.6%

The worst setup path is now u_sc0.u_cache.lane[1].stage_word[3] to check_rank[0] in the cache's
compare stage, and the worst hold path is hwdata[9] to u_regs.table_base[9] at FF, +3.2 ps. The
deck ran on its 68 default windows of 338. SRAM timing and power are estimates on typical-only
views. The design is not signed off, because of the open cases listed as ``bench_open_cases``.
