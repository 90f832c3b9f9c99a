First placement on the designed floorplan
=========================================

The whole RTL (MISS_ENTRIES = 32) was synthesized and taken through floorplan, scan swap, taps,
power grid, pins, a first global placement, scan stitching by location and the second global
placement, at the real clocks. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets, 10% on the typical-only SRAM views, the specification's uncertainty, and ideal
clocks. The SRAM figures are estimates, since the macros have only a typical view.

Floorplan
---------

The plan's first proposal placed the GCT pair of one subchannel and the RCC pair of the other in
the same columns. With the die sized from the first synthesis (256.0 x 129.0 um, core 253.8 x 126.9
um) two 84 um GCT macros cannot stand one above the other, and a GCT macro cannot share a column
with an RCC macro of the other edge. The GCT pairs therefore stand side by side in the west half
(sc0 on the south edge, sc1 on the north edge), and the RCC pairs share the east columns, the north
one clear of the keep-out. Each left macro is mirrored (pins east) and each right one unrotated
(pins west), so every pair faces an 18 um (GCT) or 29.5 um (RCC) channel. The power grid's M6 and
M7 straps sit on the second track of groups of four, between the reserved tracks.

Timing before and after the RTL changes
---------------------------------------

The first run at 32 entries (commit 794fa0b) missed mc_clk on one path, from the group pipeline's
split flag through the miss and queue counts to the throttle flop (26 to 28 stages, nearly all cell
delay). The GCT forwarding path (word compare, 128-bit forward mux, lane select, increment and
compare) came next. Both were shortened in the RTL (commit c667f4f): the forward match is
registered a cycle early and the lane chosen before the forward mux, and the counts of entries and
queue slots in use come from registered state, with the current cycle's takes added at the last
compare. The throttle reserve and its timing are unchanged.

.. list-table::
   :header-rows: 1

   * - Group
     - 794fa0b WNS / TNS (ps)
     - c667f4f WNS / TNS (ps)
   * - mc_clk
     - -98.7 / -98.7
     - +64.0 / 0
   * - hclk
     - +334.3 / 0
     - +379.1 / 0
   * - crossings (max delay)
     - +329.8 / 0
     - +344.3 / 0
   * - reset recovery
     - +1250.6 / 0
     - +1249.6 / 0

At c667f4f the worst mc_clk paths run from flops to ports (``scan_out[13]`` at +64.0 ps and
``throttle1`` at +65.5 ps), so what is left there is placement. The worst path inside the block
runs from ``trr1_ready`` to the throttle flop at +107.6 ps. There are no unconstrained endpoints.

Placed design at c667f4f: 33,513 cells (25,146 logic, 8,367 flops), 8 macros and 5,432 taps and end
caps, 5,666 um2 of cells, utilization 54.8% with taps and macros. Threshold voltages: LVT 11.1%,
RVT 82.7%, SLVT 6.1%. Scan: 16 chains, 15 of 543 mc_clk flops and one of 207 hclk flops; the nine
synchroniser first stages and the four reset synchroniser flops stay off the chains.

Checks
------

The floorplan and scan check passed every item on this run. It was seen to fail once on a bad
input, a placed DEF with one inverter moved into the keep-out (``FAIL keepout_cells``). The early
sign-off on the placed DEF at 16 entries passed lock, placement (taps), constrained (19 of 19) and
sdc (23 of 23).

Not run: clock tree, hold, routing, IR drop, and every check after placement.
