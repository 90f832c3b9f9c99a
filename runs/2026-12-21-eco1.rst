ECO 1: the programmable hold limit on both grades' routed databases
===================================================================

ECO 1 makes the hold timer's fixed 256 cycles a register, ``HOLD_CYCLES`` at offset 0x14 (256 to
1,023, reset 256), and brings it into the routed databases of release 1.1 (``act_tracker`` at
DDR5-6400, ``act_tracker_7200`` at DDR5-7200). The plan is the architecture's section "Functional
ECO 1: programmable hold limit"; the specification, the interface's register table, the
integration notes and the design review (findings E1 to E5) state the change. This record holds
the runs of 2026-12-21 on the working tree of commits 390a576 and 54f10fb, whose build inputs for
the ECO are those of 54f10fb but for ``flow/eco1.tcl``, whose only change there is that the trial
also writes its database and netlist. The release run is in runs/2026-12-21-release-1.2.rst.

Source
------

``rtl/``, ``tb/`` and ``model/`` keep release 1.1's source. ``eco/rtl.patch`` and
``eco/tb.patch``, each with its reason at its head, are applied by ``make eco1-src`` to a copy
under ``build/eco1/src``, which the ECO's synthesis, bench and sign-off read.

Base layouts
^^^^^^^^^^^^

Both grades' base layouts were rebuilt from this tree (``make floorplan GRADE=6400``, then
``make final GRADE=6400`` and ``GRADE=7200``) and from a clean clone of release 1.1 (70d6a25)
with the same commands. ``eco/base_sums.py`` gave the same sums for both builds: the final DEF
and the final netlist byte for byte, and the GDS with the time stamps of its library and
structure records cleared. Its output for the release 1.1 build is committed as
``eco/release-1.1.sums``, and ``make base-sums GRADE=...`` holds a rebuilt base layout to it:

.. code-block:: text

   6400 def a11c01c51176235c0bdf0467f6605b078c8db959ed77d9834a8416dd6a510144
   6400 netlist a4b2b53abee84ae52bd4abab66450f28c7aecd5fdeda48832b88deb9b6ed5f05
   7200 def 34931134a514082afc807b58e583680341355dec3706a6f9595787c6fe70b7ae
   7200 netlist 3699738602a6cdaa8202be5ff4824807948abff1ba8dc1a2bbd617270a02ef9d
   base-sums 7200: the base layout is release 1.1's

Trial on the placed database
----------------------------

``make eco1-trial GRADE=...`` runs the ECO script (``flow/eco1.tcl``) with ``ECO_TRIAL=1`` on the
grade's legalized placement (``7_detail_place``): the same edits, found by simulated function in
the placed netlist (``eco/find_points.py``), the new logic synthesized alone with the grade's
libraries, the new flops on their neighbours' clock nets, the chain appends and the spare gates,
placed around the fixed start cells. It stops after placement, with ideal clocks, placement
parasitics and no repair, and writes its figures, its worst paths, its database and netlist
(``build/eco1/flow*/trial``).

.. code-block:: text

   grade  patch cells  spare cells  removed  worst setup (ps)                         worst hold (ps)
   6400   220          120          6        -130.3 u_sc0.u_mitig.throttle D              -2.3
   7200   224          120          6        -208.2 u_sc0.u_mitig.hold_count[1] D         -0.5

The worst paths run from the timers' new compare with ``HOLD_CYCLES`` into the throttle and the
timers' counts, before any repair and before the clock tree. The patch is 220 and 224 cells
(0.58% and 0.59% of the 38,084 and 38,036 placed cells of release 1.1): 42 new flops and 178
(DDR5-7200: 182) gates and inverters, among them the cells that override the timers' low count
bits when the count reaches the limit. This is above the issue's
"about 0.5%" by 30 to 34 cells; the patch copies no register cone (E3), and its logic is the
register's decode and read-back, the crossing's 20 new words' flops and the two 10-bit compares.
The spare gates are 120 (0.32%): 12 groups, each a tie-low cell, two INV, two NAND2, two NOR2,
an AOI21, an OAI21 and an AO22. From the trial the ECO's targets were set as the frozen check's
goals: cells added at most 380 (patch, spares and room for the repair's buffers), cells removed at
most 6 (the old compare), none resized or moved, nets rerouted at most 500.

The trial's netlist is held equal to the patched RTL by ``make eco1-trial-equivalence`` (CI runs
it with the trial); see Equivalence below.

The ECO on the routed databases
-------------------------------

``make eco1-final GRADE=...`` runs ``flow/eco1.tcl`` on the grade's final database with 8 threads:
the edits, placement of the new cells with every start cell fixed, repair of the touched nets
only (design rules, then setup and hold), incremental global and detailed routes of the touched
nets, fill, and the flow's final reports. New flops are scan flops on the clock leaf of a
neighbour that the patched synthesis clocks alike: the ``mc_clk`` flops join chains 0 to 14, one
or two each (chains 0 to 3 and 12 to 14 two, 4 to 11 one; 543 or 544 flops a chain), the
``hclk`` flops join chain 15 (210 to 230). The chain report is written again for the scan run.

.. code-block:: text

   grade  patch  spares  removed  fillers taken out  nets rerouted
   6400   220    120     6        406,967            387
   7200   224    120     6        406,500            402

Worst paths at the slow corner before (release 1.1's final report) and after (the ECO's):

.. code-block:: text

   DDR5-6400, before                                                    after
   mc_clk  u_sc1...stage_valid -> u_sc1.u_miss.free_entries[5]  +53.3   u_sc1.u_mitig.hold_count[1] -> u_sc1.u_mitig.throttle  +51.5
   hclk    hwdata[0] -> u_regs.window_cycles[13]               +295.0   hwdata[0] -> u_regs.hrdata[6]                          +86.1
   hold FF hclk haddr[5] -> u_regs.word[3]                       +6.3   haddr[5] -> u_regs.word[3]                              +7.1
   hold FF mc_clk                                                +7.7                                                           +7.7

   DDR5-7200, before                                                    after
   mc_clk  trr1_ready -> u_sc1.u_mitig.throttle                 +53.4   trr1_ready -> u_sc1.u_mitig.throttle                   +53.0
   hclk    hsize[2] -> u_regs.hrdata[11]                       +279.2   hsize[2] -> u_regs.hrdata[9]                          +168.9
   hold FF hclk hwdata[24] -> u_regs.row_threshold[8]            +6.3   hwdata[24] -> u_regs.row_threshold[8]                   +5.3
   hold FF mc_clk                                                +7.5                                                           +7.5

At DDR5-6400 the worst ``mc_clk`` path is now the new compare into the throttle, repaired to
+51.5 ps. At DDR5-7200 the grade's worst path, ``trr1_ready`` to the throttle, keeps its repaired
cells and reads +53.0 ps (E3). The register file's decode and read-back take ``hclk`` setup from
+295.0 to +86.1 ps and from +279.2 to +168.9 ps. The FF hold path from ``haddr`` into the register
file, +5.9 ps in release 1.0's sign-off, is +7.1 ps in the flow's report after the ECO. Slew,
capacitance and fanout misses are 0 and the router left no marker in either grade. Flow reports:
``build/eco1/flow*/reports/eco1_timing.rpt``, ``eco1_setup_paths.rpt``, ``eco1_hold_paths.rpt``.

The first record runs of both ECO configurations (``signoff run ... --record --only
bench,size,placement,routing,power,slack,exceptions,sdc,constrained,frozen,goals``, on the layouts
of the release clone of 54f10fb) passed every check named but power, which stopped with "the
parasitics do not fit the layout (net u_regs.hold_cycles\[2\]$_SDFFE_PP0P_ not found)". The ECO
had created its flops with plain bus brackets in their flat names, while the netlist reader stores
the base's registers with escaped ones, so the DEF and the extracted parasitics named the new
flops otherwise than the written netlist. ``eco_cell`` now escapes them (commit 8253cb5). Run
again, the ECO gave the same cells, places, wires, LEF and Liberty in both grades; the DEF and
netlist differ only in the order of the renamed flops. Slack, power, routing, frozen and goals
were then recorded again on the fixed layouts.

Equivalence
-----------

The sign-off's own equivalence check, ``signoff run signoff/CONFIG.toml --only equiv``, compares the
ECO's final netlist with the patched synthesis (``files.synth``):

* ``act_tracker_eco1``: PASS (an earlier run on 2026-12-21 on the same layout; the release run
  repeats it).
* ``act_tracker_7200_eco1``: ERROR, 5 of 6 items passed. The next states of 4 of 8,393 registers,
  ``u_sc1.u_miss.free_entries[1]`` to ``[4]``, stay undecided at the check's conflict limit of
  50,000. These registers lie in a cone that the ECO does not touch and that the patched
  synthesis restructured. It was run three times on 2026-12-21: as configured, again with
  ``patience`` raised in the configuration (taken out again, as it changed nothing), and after the
  machine was replaced, with signoff 1.6d (216 s). The item stays a miss whose reason is the tool (below).

The equivalence checker (``make eco1-equivalence GRADE=...``, the patched RTL against the ECO's routed netlist,
and ``make eco1-trial-equivalence GRADE=...`` against the trial's netlist) stands in for the
undecided item; its results are in runs/2026-12-21-release-1.2.rst.

Tests of the patched copy
-------------------------

All 33 runs of the patched bench (the 29 of release 1.1 and hold_register, hold_timer,
hold_trc_spacing, hold_7200) passed in Verilator on the patched copy, built without optimisation
(2026-12-21, each run alone, 0 to 23 s a run). The sign-off's twelve groups of the ECO's design
file passed in the same build (7 to 51 s a group). The new runs' figures:

.. code-block:: text

   hold_timer        FIGURE hold_blind_offer_cycles_256 257, _320 321, _1023 1024
                     FIGURE hold_release_offer_cycles_256 258, _320 322, _1023 1025
                     FIGURE hold_lowered_offer_cycles 269
   hold_trc_spacing  FIGURE hold_trc_fourth_victim_cycles 119, hold_trc_round_hold_cycles 119,
                     hold_trc_read_hold_cycles 254, hold_trc_protocol_errors 0
   hold_7200         FIGURE hold_7200_blind_actions 0, hold_7200_victim_wait_cycles 284,
                     hold_7200_throttle_share 0.0000, hold_7200_fill_latency_cycles 135

``hold_7200`` runs ``mc_clk`` at 1.111 ns from its own ``+grade_period_ns=1.111`` with 135 cycles
of table latency and ``HOLD_CYCLES`` = 320: no blind action is spent on a normal victim read,
whose hold reaches 284 cycles (finding S2), and the throttle stays low at one miss in eight with
fills of 135 cycles (finding S3). With ``+hold_cycles=256`` the same run fails with 8 blind
actions, which is S2 at release 1.1's limit; without ``+grade_period_ns`` it fails at once.

Own checks of the ECO'd layouts
-------------------------------

``make eco1-own GRADE=...`` runs the base checks on the ECO's folder; both passed 9 of 9:

.. code-block:: text

   check                    DDR5-6400                         DDR5-7200
   manufacturing            0 trunk, 0 reserved, 0 padding    0 trunk, 0 reserved, 0 padding
   clocks (SS)              skew 27.1 ps, insertion 211.8     skew 26.0 ps, insertion 207.8
                            to 238.9 ps                       to 233.8 ps
   cells                    start utilization 51.96%,         52.06%, SLVT 4.2%
                            SLVT 3.9%
   scan shift               SCAN PASS: 16 chains              SCAN PASS: 16 chains
   four-state reset         RESET PASS                        RESET PASS
   views, abstract          pass                              pass
   views rule-check report  0 / 0 / 0                         0 / 0 / 0
   model comparison         optimism 6.3 ps (limit 10)        optimism 7.2 ps (limit 10)

Views
-----

``make eco1-views GRADE=...`` writes GDS, LEF, Liberty at SS and FF (each corner in a session of
its own), netlist, SPEF at both corners and the SDC of both modes into
``build/eco1/flow*/views``; ``make eco1-views-commit`` copies the LEF and Liberty to
``views/act_tracker_eco1*`` and ``views/act_tracker_7200_eco1*``, which the configurations hold
equal by ``[[rebuilt]]``. The DDR5-6400 views written on 2026-12-21 were equal to those of the
first ECO run.

Faults
------

``make eco1-bench-faults`` applies each of the 14 patches in ``eco/faults`` (the ECO's RTL change
broken in one place, or one bound of a new run loosened) to a copy of the patched source; each
named run must end with BENCH FAIL for a reason other than its name. Results are in
runs/2026-12-21-release-1.2.rst.

Pictures
--------

``make eco1-picture GRADE=...`` draws the ECO'd layout with the patch's gates in yellow, its new
flops in green and the spare gates in magenta (doc/images/act_tracker_eco1.png and
act_tracker_7200_eco1.png, from the layouts of this record). The flops and most of the patch lie
in the north-west corner beside the register file and the crossing; the spare groups are spread
over the standard-cell area.
