DDR5-7200 grade: closure at 900 MHz
===================================

The DDR5-7200 grade is the frozen RTL of release 1.0 laid out again with ``mc_clk`` at 1,111 ps
(``make final views GRADE=7200``, in ``build/flow_7200``), under the grade's constraints
(``constraints/func_7200.sdc``, ``shift_7200.sdc`` and ``layout_7200.sdc``, which pick the
grade's row of the budget table in ``constraints/act_tracker.sdc``). Synthesis and every layout
stage run at the grade's period, so the row cache's compare stage, which had +67.7 ps at
1,250 ps, was synthesized and repaired for 1,111 ps rather than reused. Three flow runs decided
the grade's settings. All figures below are the flow's own reports at the slow corner (SS, 5%
derates, the specification's uncertainty) unless a line names the sign-off.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Synthesis
     - mc_clk WNS after placement
     - mc_clk WNS, final
     - Hold at FF (mc_clk, hclk)
     - SLVT
     - What failed
   * - 1, 517c981
     - 31,667 cells, met by 4 ps (estimate)
     - -55.9 ps, 93 endpoints
     - +46.8 ps
     - +4.0, +5.8 ps
     - 6.4%
     - model comparison: 13.2 ps optimistic at ``trr0_ready``
   * - 2, 9d3ec4f
     - 31,885 cells, met by 3 ps (estimate)
     - +34.3 ps
     - +38.2 ps
     - +7.5, +4.7 ps
     - 6.2%
     - sign-off's frozen check: pins differ from the DDR5-6400 layout
   * - 3, 1b6645f
     - as run 2
     - as run 2 until the pins
     - +53.4 ps
     - +7.5, +6.3 ps
     - 4.2%
     - none of the flow's or own checks

Run 1: full adders and the timing model
---------------------------------------

The first layout met timing, but ``make model-compare GRADE=7200`` failed: the Liberty model read
``trr0_ready`` 13.2 ps better than the flat block under the model's own constraints (limit 10 ps).
The flat path from ``trr0_ready`` to ``u_sc0.u_mitig.throttle`` runs through a chain of full
adders (FAx1) and uses the arc from CON to SN inside one of them. With that arc disabled in the
flat timing the path's slack moved from 54.3 to 67.9 ps, which is the model's 67.8 ps, so the
model writer leaves the output-to-output arc of the full adder out:

.. code-block:: text

   flat, all arcs                 u_sc0.u_mitig.throttle$_SDFF_PP1_/D  1244.4 1190.1   54.3 (MET)
   flat, FAx1 CON->SN disabled    u_sc0.u_mitig.throttle$_SDFF_PP1_/D  1244.4 1176.6   67.9 (MET)
   model (setup arc 307.7 ps)     model slack 67.8 ps

The grade's synthesis and repair therefore leave FAx1 out (``FLOW_DONT_USE`` for ``GRADE=7200``
in ``mk/flow.mk``). The same change took the placed slack from -55.9 to +34.3 ps, since the
carry chains of full adders were also the slowest logic. The DDR5-6400 grade keeps its cells and
its layout; its model is at most 6.3 ps optimistic (release 1.0).

Run 2: pins
-----------

A sign-off run of the second layout (stopped after the frozen check) failed the frozen check on
pins and pin order: the pin placer orders the north and south pins by the netlist, so a new
netlist moved them. The grade's pins stage now copies every signal pin's layer, shape and place
from the DDR5-6400 pins stage (``PIN_SOURCE``), and runs no pin placer. In run 3 the pins
section of both grades' DEF differs only in PLACED against FIXED, and the two grades' LEF
abstracts are equal but for their generator line.

Run 3
-----

.. code-block:: text

   setup, slow corner
   hclk           endpoints    460  WNS    279.2 ps  TNS        0.0 ps  failing 0
   mc_clk         endpoints  18354  WNS     53.4 ps  TNS        0.0 ps  failing 0
   hold, fast corner
   hclk           endpoints    460  WNS      6.3 ps  TNS        0.0 ps  failing 0
   mc_clk         endpoints  18354  WNS      7.5 ps  TNS        0.0 ps  failing 0
   clock mc_clk  sinks  8141  insertion  245.3 ps  skew   27.5 ps  slowest clock pin slew  60.8 ps
   cells 38036 (logic 29685, flops 8351), macros 8, taps and end caps 5460, cell area 6176 um2
   thresholds: LVT 9.8%, RVT 86.0%, SLVT 4.2%
   router markers: 0

No RTL change was needed, so ``eco/`` holds no patch for the grade. The three levers that the
plan lists after SLVT (sizing and buffering, port registers against their pins, skew on the path)
were not needed either.

DDR5-6400 unchanged
-------------------

The constraints, flow and pins scripts changed for the grade, so the DDR5-6400 grade was rebuilt
at 1b6645f's scripts and compared with a rebuild of 0ef0cc2, whose layout is release 1.0's. The
synthesized netlist, the pins stage's DEF, the placed DEF, the final DEF, the final netlist and
the LEF and both Liberty views are byte for byte equal. The GDS differs only in the time stamps
of its library record and its 265 structure records. The SDC of both modes and the layout SDC,
written out by OpenSTA from the old and the new files, hold the same lines (two derate lines are
written in another order).

Sign-off of run 3
-----------------

``signoff run signoff/act_tracker_7200.toml --record`` at cf8485a (the layout of 1b6645f, 82.6 min)
passed every check but power and IR drop, and wrote the grade's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 360 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 1105 s
   PASS  bench        16 of 16 items passed, 3131 s
   PASS  drc          3 of 3 items passed, 3351 s
   FAIL  power        3 of 4 items passed, 3456 s
           fail period/mc_clk: the workload test=workload runs mc_clk at 1.25 ns, and the mode func signs it off at 1.111 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 3456 s
   PASS  gatesim      24 of 24 items passed, 4956 s
   SIGNOFF FAIL act_tracker_7200 (not signed off): 28 passed; failed: power, ir; not applicable: antenna, levels, faults, record

The sign-off runs the bench with ``+period_ns`` of the design's first clock (1.25 ns) for both
configurations, so the grade's configuration now names its power workload as
``test=workload +period_ns=1.111`` (491c562). Setup slack is +51.4 ps at SS (``trr1_ready`` to
``u_sc1.u_mitig.throttle``, a refresh-request input under the grade's 445 ps budget), +229.8 ps at
TT and +323.6 ps at FF; hold is +9.0 ps at FF and +25.8 ps at SS; clock skew 24.0 ps and port skew
11.7 ps as the sign-off reads them. The row cache's compare stage, the limit at 800 MHz, is no
longer among the worst paths.
