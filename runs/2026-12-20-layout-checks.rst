First runs of the layout checks
===============================

The manufacturability, clock and cell checks (``make check-manufacturing``, ``check-clocks`` and
``check-cells``, scripts at commit a03a2f6) were run on four databases: the placed database of the
starved-fill run (5eae06a), and the detailed placement, clock tree and routed databases of the
layout work that follows commit 91289c8. The routing stage of that work was not yet committed, so
its database is named by the hash of its DEF (sha256 3872d832c5a5...). Its SPEF comes from the same
routing run. Each check writes its report to ``build/flow/reports``.

Trunk wire off M6 and M7
------------------------

The routed database breaks the trunk rule. Reserved tracks and padding are clean::

    ok   routing                0 of 38033 nets without wires
    ok   clock_trunks           104 trunk nets and 438 leaf nets under mc_clk, hclk
    FAIL trunk_layers           0 trunk nets without wires, 447 trunk shapes off M6/M7 outside pin access, 518.030 um of wire; 3240.0 um of trunk wire on M6/M7, 5355 pin access shapes
    ok   reserved_M6            0 shapes on reserved tracks
    ok   reserved_M7            0 shapes on reserved tracks
    ok   padding                0 pairs of cells closer than 1 site beside a padded cell, 21567 padded cells

Cause. The check takes as a trunk every clock net that feeds a buffer, inverter or clock gate,
since the specification's trunk runs from the root through the clock gates to the last buffer
level above the flops. The clock tree builder names the nets from its last buffers
``clknet_leaf_*``, and 41 of them feed clock gates, not flops. These were routed partly as leaf
nets, on M2 to M5, and hold 444 um of the 518 um. The rest lies on nine nets from clock gates to
the buffers of their own subtrees (50 um), on the root buffer nets of hclk and of one clock gate's
subtree (23 um) and on one upper net of the mc_clk tree (0.6 um). In all, 53 of the 104 trunk
nets have wire off M6 and M7 outside pin access.

Fix. Not made here. The nets that feed a clock gate or a buffer need the same layer range and
rule as the upper levels, whatever their name, and the check is then run again.

The pin access distance was chosen before these figures. Of the 5,802 trunk shapes off M6 and M7,
4,659 lie within 0.1 um of a pin's box, 412 more within 0.25 um and 284 more within 0.5 um. A
reach of 1 um would still leave 219 shapes outside.

Clock figures
-------------

Insertion delay and skew of mc_clk over 8,258 registers and the eight SRAM clock pins, at the slow
corner without derates:

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Insertion delay, min to max (ps)
     - Skew (ps)
     - Result
   * - placed, 5eae06a
     - placement estimate
     - no clock tree
     -
     - fails: no tree, no parasitics
   * - clock tree, 91289c8
     - placement estimate
     - 233.9 to 264.3
     - 30.4
     - fails: no parasitics
   * - routed, after 91289c8
     - its SPEF
     - 212.0 to 242.0
     - 29.9
     - meets 350 ps and 80 ps
   * - routed, after 91289c8
     - extracted by the check
     - 212.0 to 242.0
     - 29.9
     - meets 350 ps and 80 ps

The latest sink of the routed database is u_sc1.u_cache.u_rcc0.u_ram/clk, and the eight SRAM
clock pins lie between 225.1 and 242.0 ps. hclk has 85.1 ps insertion delay and 5.1 ps skew over
214 registers. The first run on the extracted wires gave 144.5 ps, because the extraction had not
reached the timer. The check now fails when a clock net has no parasitics, and loads the
extraction through a SPEF file.

Utilization and thresholds
--------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Starting utilization
     - Utilization of the database
     - SLVT share
   * - placed, 5eae06a
     - 52.56%
     - 55.09%
     - 6.0% of 33,353 cells
   * - clock tree, 91289c8
     - 52.56%
     - 55.92%
     - 2.6% of 35,262 cells
   * - routed, after 91289c8
     - 52.56%
     - 56.18%
     - 2.5% of 36,296 cells

The starting utilization fails. The synthesized netlist holds 4,893 um\ :sup:`2` of cells, where
the die was sized for 4,660 um\ :sup:`2`, and the taps take 158 um\ :sup:`2`. With 11,842
um\ :sup:`2` of macros over the 32,139 um\ :sup:`2` core this gives 52.56%, which does not round to
the specification's 52%.

Not checked
-----------

The routed database has no filler cells yet, so padding was not checked against fillers and decap.
The slow-corner SPEF of the final stage (``build/flow/final/act_tracker_slow.spef``) did not exist,
and the clock figures rest on the routing run's own SPEF. The fault copies of ``make check-faults``
are built from the placed database, and their expected counts hold only there.
