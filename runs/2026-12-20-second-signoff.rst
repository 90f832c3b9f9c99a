Second whole sign-off run
=========================

The second whole run, ``signoff run signoff/act_tracker.toml --record``, was made on the routed
database of commit 3518131, which carries the fixes that the first run called for
(runs/2026-12-20-first-signoff.rst) and the 19-row V7 arrays. It took 58 min 30 s of wall time,
slower than the first because a layout run and a partial sign-off ran beside it, and the bench now
has fifteen runs in eleven simulations. The verdict was:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS act_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (2900161)
     - Second run (3518131)
   * - Setup slack, func, SS
     - +67.5 ps
     - +55.4 ps, u_events.g_counter[4].value[0] to value[31]
   * - Hold slack, func, FF
     - +3.2 ps
     - +4.0 ps, hwdata[9] to u_regs.table_base[9]
   * - Setup slack, shift, SS
     - +487.8 ps
     - +504.1 ps
   * - mc_clk mean insertion at SS, skew, port-register skew
     - 226.4, 28.5, 15.1 ps
     - 227.2, 27.7, 15.2 ps
   * - IR drop, VDD
     - 0.597%
     - 0.598%
   * - Power, workload at TT
     - 42.67 mW
     - 42.67 mW
   * - Coverage, lines and branches
     - not judged (h_reset failed)
     - 100% of 739, 99.4% of 327
   * - Mutants, all and control
     - not judged
     - 30 of 30, 18 of 20
   * - DRC markers beyond a stock block's
     - 15 (V7.M7.EN.1)
     - 0 in the deck's 68 default windows
   * - Placed cells, cell area
     - 37,787, 6,144 um2
     - 37,764, 6,142 um2

The deck ran on 68 of the die's 338 windows, the default draw, so the DRC figure holds for those
windows and no others were drawn. SRAM timing and power are estimates on typical-only views. The
project's own checks on the same database passed: no trunk wire off M6/M7, nothing on the reserved
tracks, no padding pairs, mc_clk skew 25.8 ps and insertion 218.0 to 243.9 ps, starting utilization
51.86%, SLVT 4.7%. The scan shift and reset runs were last made on the routed netlist of 2900161.

Two bench runs, ``cross_channel`` and ``victim_refresh``, are not in the sign-off's list and fail
in ``make bench``; they stand in ``signoff/pending`` as ``bench_open_cases``. The verdict
therefore does not sign the design off.
