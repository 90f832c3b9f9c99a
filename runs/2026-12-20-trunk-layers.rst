Trunk layers and the trunk rule
===============================

On the routed database of commit 2900161 the manufacturability check found one trunk shape off M6
and M7 outside pin access. It was an M3 wire of 0.648 um on ``clknet_3_9__f_mc_clk``, from
(104.84, 16.96) to (104.85, 17.60). The wire ran straight from the driver ``clkbuf_3_9__f_mc_clk``
to its only load ``clkbuf_leaf_47_mc_clk``, whose pins lie 1.35 um apart, three rows up.
On the next run the same pair routed on M6 and M7, so the rule held only by chance.

Cause
-----

Both the flow's layer range for clock nets and the layout tool's own range for trunk nets
(``tools/README.rst``) limit the routers only as far as they can. The global router gave every
trunk net the doubled spacing of the trunk rule. Where trunks crowd, M6 and M7 then had too
little room, and 43 of the 115 trunk nets were given guides on M2 to M5 beyond their pins' gcells,
95 um in all. This is from the global route of the clock tree database of commit 264436f. The
worst nets run along the miss units' clock gates near y = 16 um, and ``_10076_`` had 12 um of its
guide on M2.

``clknet_3_9__f_mc_clk`` was one of them. At 264436f its two buffers stand where they stood at
2900161. The net's guides were M1 to M3 in the two pins' gcells and one M3 guide between them
(104.31 to 104.88 um by 16.53 to 18.24 um), with nothing on M6 or M7. The wire of 2900161 lies
inside that guide. In the 264436f run the detailed router lifted all 43 nets to M6 and M7 anyway.
At 2900161 it kept to the guide on this one, and two pins so close together made a path on M3
short and legal.

Three trials on the same clock tree database showed that capacity priced for the rule is the cause.
The layers' derating is not:

.. list-table::
   :header-rows: 1

   * - Global route of the 264436f clock tree database
     - Trunk nets with guides off M6/M7
     - Guide length off M6/M7 (um)
   * - trunk rule with doubled spacing (as built)
     - 43
     - 95.1
   * - the same, M6 and M7 derated by 5% instead of 25%
     - 28
     - 47.2
   * - the same, capacity without limit
     - 2
     - 1.0
   * - trunks without the rule
     - 2
     - 1.0

The two nets that remain are the ``mc_clk`` and ``hclk`` port nets, and their guides run from the
pins on M4 and M5.

A second route to the lower layers came to light in a trial run in which the guides were clean.
That run kept the doubled rule and gave the global router no trunk rule. To move an M6 wire of
``clknet_leaf_8_mc_clk`` down one track at (92.3, 20.5), the detailed router went through M5 and
M4 rather than M7. That left 8 shapes and 0.274 um outside pin access, and the check failed::

    FAIL trunk_layers           0 trunk nets without wires, 8 trunk shapes off M6/M7 outside pin access, 0.274 um of wire; ...

Cleaner guides therefore do not make the rule hold on their own.

Trunk rule
----------

M6 and M7 have a 64 nm pitch, 32 nm wires and 32 nm spacing. Their width table allows nothing
between 0.032 and 0.16 um, so the rule can only widen the spacing. A 0.16 um wire would not fit
the three free tracks between two reserved ones with its 72 nm spacing. Any spacing above 32 nm
keeps the next free track empty. The doubled rule asked for 64 nm, but a wire on a track beside a
reserved track sits 48 nm from that track's centre line. Against the 32 nm blockage that marked
the reserved track, the rule could therefore be kept only on the middle track of each free group.
That was 1,115 of 4,687 um of trunk wire (23.8%), and the rest was written as taper.

The blockage is now a 2 nm line on the reserved track's centre line (``reserved_blockage_width``).
Every shape keeps at least the layer's 32 nm spacing from that line, so a track's 32 nm band stays
empty. The rule's spacing is 46 nm. A wire beside a reserved track is then 47 nm from the
blockage, and on the track grid the rule still keeps the neighbouring free track empty.

On the reserved side such a wire keeps the block's empty track, not a doubled spacing. The chip may
route a wire on the reserved track at the least spacing. Only wire between two free tracks has
doubled spacing on both sides once the chip is routed. The rule that the spec calls for is met on
the block, with the chip's reserved track counted as the least spacing.

The 46 nm rule also cleared the guides. With the rule on, the global router gave guides off M6 and
M7 to the two port nets only. Routing the trunks globally without the rule gave the same guides and
the same final figures, so the rule is kept through global routing.

Trunk repair
------------

To make the rule hold by construction, the ECO stage now runs a trunk repair (``flow/trunk_repair.tcl``).
It takes the trunk nets and the pin access definition from the manufacturability check. The
definition lives in ``flow/trunk_wires.tcl``, which the check now reads too.

The repair runs before the ECO stage's extraction and again after any ECO routing. It destroys the
wires of every trunk net that leaves M6 and M7 outside pin access and routes those nets again. From
the second round the router's lowest layer is M6, which leaves it only the ways into pins below,
and a last call puts M2 back. After three rounds with wire still off the trunk layers, the stage
stops.

In the trial run above, one plain reroute brought ``clknet_leaf_8_mc_clk`` back onto M6 and M7, and
the check passed. A forced second-round call on a faulty copy also routed clean with no router
markers, in 4 s.

``make check-trunk-repair`` adds a 2 um M3 wire to the trunk net ``_10070_`` in a copy of the
routed database. Without repair rounds the ECO stage stops::

    trunk repair: 1 of 115 trunk nets still leave M6/M7 outside pin access after 0 rounds, first _10070_: {wire M3 (97.534, 18.904)-(97.552, 20.922)}

With the default three rounds it reroutes the net in the first round, and the manufacturability
check passes on the result. The target takes 25 s.

Results
-------

Whole flow from the floorplan, eight threads. The "before" run is commit 264436f. The "after" run
is commit f73c7bf, whose trunk repair found nothing to do. The trunk rule share comes from
``make trunk-rule``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 264436f
     - f73c7bf
   * - Trunk shapes off M6/M7 outside pin access
     - 0 (1 shape, 0.648 um at 2900161)
     - 0
   * - Trunk nets with global route guides off M6/M7
     - 43 (95.1 um)
     - 2 port nets (1.0 um)
   * - Trunk wire on M6/M7 keeping the rule
     - 1,115 of 4,687 um (23.8%)
     - 3,551 of 4,658 um (76.2%)
   * - of which between two free tracks
     - 1,115 um
     - 1,018 um
   * - mc_clk setup WNS / TNS, SS
     - +47.6 / 0 ps
     - +51.2 / 0 ps
   * - hclk setup WNS, SS
     - +298.7 ps
     - +294.9 ps
   * - Hold WNS, FF / SS
     - +4.7 / +19.5 ps
     - +4.7 / +19.1 ps
   * - mc_clk skew, insertion (flow, SS)
     - 28.4 ps, 257.8 ps
     - 23.6 ps, 260.4 ps
   * - Router markers
     - 0
     - 0
   * - Cells, area, utilization
     - 37,782, 6,142 um2, 55.6%
     - 37,783, 6,142 um2, 55.6%

For f73c7bf, ``make check-clocks`` gives 22.5 ps of skew over 8,267 sinks, with insertion delay from
225.5 to 248.0 ps. ``make check-cells`` gives a starting utilization of 51.86% and an SLVT share of
4.9%. ``make check-manufacturing`` passes every item, with 4,707.7 um of trunk wire on M6/M7 and
0 shapes on reserved tracks. The placement is the same as at 264436f.

The sign-off's placement, routing, antenna, clocks, slack, electrical, parasitics, corners and DRC
checks ran on the final DEF and GDS of f73c7bf. All passed except DRC, and antenna does not apply.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, f73c7bf
     - Value
   * - Setup slack, func, SS
     - +56.8 ps
   * - Hold slack, FF / TT / SS
     - +2.7 / +7.9 / +14.6 ps
   * - mc_clk skew, mean insertion at SS
     - 24.4 ps, 231.2 ps
   * - Clock pin slew at TT
     - 40.2 ps (limit 60)
   * - Port register skew, mc_clk at SS
     - 13.4 ps (limit 62.5)
   * - Router violations, opens, shorts
     - 0, 0, 0
   * - DRC
     - 15 markers of V7.M7.EN.1 in 68 of 338 windows

The 15 DRC markers lie at y = 128.26 um on the V7 cuts of the top M8 strap, where the M7 straps
end at 128.28 um. The power grid of this run is the same as at 264436f (the supply nets of the
grid stage's DEF do not differ), so the change did not cause them. They remain open. No marker
falls on M6 or M7 spacing. The sign-off holds nets with a non-default rule to the LEF's spacing,
so it does not judge the trunk rule.

Run times, wall clock: the flow from the floorplan to the views took 3 min 25 s, and the ECO stage,
fillers, GDS and views after a change to the ECO stage took 1 min 5 s. The detailed route took
16 s. The partial sign-off run took 30 min 24 s, alongside a whole sign-off run of another tree.

Not run or still open
---------------------

The router still reports six violations that it does not count, among cells, supplies and
blockages (the first is a metal spacing on M7). This was the same before the change. No one has
judged the spacing of the chip's wires on reserved tracks next to trunk wire. The equivalence of
the routed netlist, IR drop and a whole sign-off run were not done.

``make check-faults`` fails at 264436f as it does at f73c7bf. The placed copy with a clock fault
does fail its check, but its latest sink is now a flop
(``u_sc0.u_cache.lane[1].captured[191]``), not the SRAM clock pin that ``tests/faults/expected``
names.
