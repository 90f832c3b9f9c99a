First whole sign-off run
========================

The first whole ``signoff run signoff/act_tracker.toml``, both modes at the slow, typical and fast
corners, was made on the routed database of commit 2900161 (die 257.6 x 129.9 um). It took 20 min
37 s of wall time. Its verdict was SIGNOFF FAIL: 21 checks passed, bench was open, and coverage,
mutants, gatesim, structure, crossings, drc and record failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": haddr[10] ...
   FAIL  crossings    ... fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_cdc.core_running (mc_clk) to u_cdc.u_sync_core_running.sync_first (hclk)
   OPEN  bench        15 of 16 items passed
           fail run/test=h_reset: ERROR cycle 991: hreadyout 0 hresp 0 hrdata 00000000 in hclk reset
   ERROR coverage     run test=h_reset of act_tracker_tb does not pass
   ERROR mutants      with no mutant on, run test=h_reset of act_tracker_tb does not pass
   FAIL  gatesim      fail synth/test=spacing: fails from seed1, seed3, ones: ERROR cycle 3:
           hreadyout 0 hresp 0 hrdata 00000000 in hclk reset ... and 12 more
   FAIL  drc          fail rule/V7.M7.EN.1: 15 of 'Min. enclosure of V7 by M7 on at least two
           opposite sides : 11nm' at (62.80, 128.76) ...
   ERROR record       runs/signoff.csv has no row for act_tracker
   PASS  slack        42 of 42 items passed
   PASS  ir           drop/VDD 0.597 % (at most 2), 4.18 mV at u_sc0.u_cache.u_rcc0.u_ram

Causes and fixes
----------------

* structure: the register slave reads only haddr[7:0], and hburst, hprot, hmastlock and htrans[0]
  carry nothing for single word transfers. They are listed under ``[[allow]]`` with the reason.
* crossings: the core-running flag, added for the register file's reset case in this round, was
  not yet in the synchroniser entry. It is now.
* bench, coverage, mutants: the ``h_reset`` run still checked the earlier AHB reset rule, under
  which a transfer at the second edge after ``hresetn`` was ignored. It now checks the new rule.
  Coverage and mutants need every listed run to pass, so they failed with it.
* gatesim: the bench's reset monitor checked ``hreadyout`` from the second edge of a reset, and the
  netlist starts from random values in the two bus-sample flops, which keep ``hreadyout`` low for up
  to two edges. The interface allows that, and the monitor now checks from the fourth edge.
* drc: the die was raised from 129.0 to 129.9 um in this round, and the top M8 strap then ended
  0.01 um below the core edge, where the M7 straps end. Its V7 cuts lost their M7 enclosure. The
  M8 straps now start 2.2 um into the core.
* record: no earlier run was recorded. The next whole run is made with ``--record``.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +67.5 / +321.3 / +416.1 ps
   * - Hold slack, func, SS / TT / FF
     - +19.0 / +7.9 / +3.2 ps
   * - Setup slack, shift, SS
     - +487.8 ps
   * - Worst setup path
     - u_sc1.u_miss.valid[12] to u_sc1.u_miss.rd_index[14]
   * - mc_clk insertion (mean, SS), skew, port-register skew
     - 226.4 ps, 28.5 ps, 15.1 ps
   * - Clock pin slew, TT
     - 40.5 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 0.597% / 0.582% (limit 2%)
   * - Power, workload, TT
     - 42.67 mW, of which 36.49 mW in the SRAM macros (from their stated power)
   * - Wire length, vias, router violations
     - 339,760 um, 424,278, 0
   * - Synthesized cells, cell area, core area
     - 31,006, 6,144 um2, 32,620 um2

SRAM timing and power rest on typical-only views and the stated macro power, and are estimates.
The project's own checks on the same database: trunk layers failed on one 0.648 um M3 wire of
``clknet_3_9__f_mc_clk`` between two trunk buffers in neighbouring rows, reserved tracks and
padding were clean, mc_clk skew 26.0 ps and insertion 219.0 to 245.0 ps over 8,267 sinks,
starting utilization 51.86%, SLVT 4.7%, scan shift passed on all 16 chains, and the four-state
reset run failed on ``hreadyout`` unknown at the first two edges of reset until it followed the
interface's new rule.
