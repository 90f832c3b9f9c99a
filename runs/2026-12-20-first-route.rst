First route
===========

The placed design, the same as at commit 5eae06a, was taken through legalisation, the clock trees, global and
detailed routing, the ECO stage and fillers to a GDS, in the stages of ``mk/backend.mk``. Timing in
the flow is at SS for setup and at SS and FF for hold, with 5% derates, the specification's
uncertainty and the layout constraints (``scan_en`` and ``test_mode`` free, so that the shift paths
are repaired too). The sign-off's placement, routing, clocks, slack, electrical, parasitics and
corners checks were then run on the final DEF and GDS. SRAM timing rests on typical-only views.

SRAM clock pins
---------------

With the SRAM clock pins disconnected, the tree builder built one register tree for ``mc_clk``
(8,258 sinks, 257 buffers, seven levels). The first run then hung each SRAM clock pin on the nearest
leaf net that no clock gate drives. Two of those leaves lay 46 and 52 um from the pin, and an SRAM
clock pin loads 25 fF, about fifty flops, so the macros were clocked up to 50 ps after the flops and
their pins saw 146 ps of slew. Each SRAM now gets a buffer of its own beside its pin, fed from the
net above the nearest ungated leaf buffer. A BUFx4 still left the macros 15 to 50 ps late, and a
BUFx12f brings them in with the flops.

.. list-table::
   :header-rows: 1

   * - After the tree, before repair (SS)
     - on leaf nets
     - own BUFx4
     - own BUFx12f
   * - mc_clk insertion (ps)
     - 301.2
     - 299.5
     - 262.3
   * - mc_clk skew (ps)
     - 66.6
     - 64.8
     - 29.2
   * - slowest clock pin slew (ps)
     - 146.5
     - 65.1
     - 59.9

Trunk layers and rule
---------------------

``set_routing_layers -clock M6-M7`` held to the trunk layers only the trunk nets that reach no
register. The layout tool counts a clock gate's clock pin as a register pin, so the nets into the
clock gates routed on M2 to M5 (``clknet_leaf_3_mc_clk``, five buffers and a clock gate, ran 14 um
on M4). A hook of the layout tool now holds all 102 trunk nets to M6 and M7: 4,117 of their
4,190 um of wire lie there, and the rest is pin access, 0.7 um a net on average.

The first trunk rule doubled width and spacing. M6 and M7 allow only widths of 0.032 um and 0.16 um
and up (the LEF's width table), so the router wrote every trunk wire at the least width. The rule now
doubles the spacing alone. The router keeps it on the middle track of each group of three free
tracks, where 992 of the 4,117 um of trunk wire on M6 and M7 lie. The rest lies on the tracks beside
a reserved track, where the double spacing cannot be had, and is written as taper. This is open:
the sign-off does not judge spacing rules of nets, but most of the trunk has only the least
spacing to its neighbours.

Port buffers
------------

The first partial sign-off run failed its electrical check on 98 ports that met logic with no buffer
between. The detailed placement stage now puts a buffer on every data port (183 inputs, 389 outputs)
before repair, and the check passes.

Results
-------

Commit 02307ec, eight threads. The flow's figures are from its own extraction of the routed
database; the sign-off's come from its partial run on the same DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - mc_clk setup WNS / TNS, SS
     - +64.5 / 0 ps
     - +81.7 ps
   * - hclk setup WNS, SS
     - +226.3 ps
     -
   * - Hold WNS, FF / SS
     - +5.0 / +21.3 ps
     - +6.5 / +23.2 ps
   * - mc_clk skew, insertion (SS)
     - 27.1 ps, 248.0 ps (late arrivals)
     - 24.7 ps, 217.6 ps (mean arrival)
   * - Clock pin slew
     - 60.3 ps at SS
     - 41.5 ps at TT (limit 60)
   * - Port register skew, mc_clk
     -
     - 13.2 ps (limit 62.5)
   * - Global route overflow
     - one gcell edge one track over the adjusted capacity, with free tracks
     -
   * - Router markers
     - 0
     - 0 rule violations, opens or shorts
   * - Cells, area, utilization
     - 37,874, 6,167 um2, 56.5%
     - 37,874, 6,167 um2, 56.5%
   * - Thresholds
     - LVT 7.4%, RVT 89.8%, SLVT 2.8%
     -
   * - Hold buffers
     - 3,709 (2,443 after the tree, 1,266 at global route)
     -

The ECO stage found nothing to repair in this run. In the run before the port buffers it mended a
hold miss of 1.3 ps at FF and rerouted 20 nets. The routed netlist is equal to the RTL
(``make equivalence-final``, exit 0). The GDS holds all 473,735 vias of the DEF.

Run times, wall clock: detailed placement 7 s, clock trees 28 s, global route 17 s, detailed route
12 s, ECO 5 s, fillers and final database 4 s, GDS 22 s, views 22 s, equivalence of the routed
netlist 3 min 47 s. The partial sign-off run took 13 min 33 s.

Not run: the manufacturability check of the routed database (trunk layers, reserved tracks,
padding) and the skew report, which are being written; IR drop, power, DRC and LVS; a whole
sign-off run.
