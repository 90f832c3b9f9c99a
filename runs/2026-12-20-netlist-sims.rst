Scan shift and reset runs on the placed netlist
===============================================

The scan shift run and the four-state reset run were made at commit e3b6e32, and again at 5445e57
with the same results, on the placed, scan-stitched netlist ``build/flow/6_place/6_place.v``. Its
recorded input sums match the RTL and layout scripts of commit e1b8b44. The routed netlist does not
exist yet, so neither run has been made on it. Both runs use the kit's cell models with their
timing off, so they check function and reset values, not timing.

Scan shift
----------

Every chain shifted its whole pattern (``make scan-sim NETLIST=build/flow/6_place/6_place.v``,
3 to 4 s). The polarity column is counted in the netlist: every chain has one QN per flop, and the
inverters that placement added on scan nets come in pairs, so each chain inverts exactly when its
length is odd.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Inverters on scan nets
     - Output
     - Bits checked
     - Result
   * - 0, 1
     - mc_clk
     - 551
     - 2, 8
     - inverted
     - 1,166
     - pass
   * - 2 to 14
     - mc_clk
     - 550
     - 0 to 32
     - true
     - 1,164
     - pass
   * - 15
     - hclk
     - 207
     - 0
     - inverted
     - 478
     - pass

Reset
-----

The netlist and the RTL both pass (``make reset-sim``, 2 s, and ``make reset-sim-rtl``). No
control output was wrong or unknown at any of the 582 ``mc_clk`` and 364 ``hclk`` edges checked,
from the first edge in reset on. Every data output was known from the first edge after release.
The throttles fell 46 edges after ``mc_rst_n`` rose when both resets had been low, for which the
interface gives no bound, and 16 edges after ``mc_rst_n`` alone, against its bound of 36::

    both resets: 8 mc_clk and 5 hclk edges low, throttles fell at edge 46 after mc_rst_n
    mc_rst_n alone: throttles fell at edge 16 after mc_rst_n (limit 36)
    edges checked: 582 mc_clk, 364 hclk
    RESET PASS

Nine ``scan_out`` bits stay unknown in functional mode (chains 2, 6, 7 and 9 to 14). Each shows
the last flop of its chain, and these chains end on data registers that have no reset and are not
loaded while the inputs are idle.
The interface does not define ``scan_out`` in functional mode, so these bits are reported and not
checked.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Copy of the netlist
     - Result
   * - Chain 7 with its middle flop bypassed (``make scan-sim-fault``)
     - chain 7 alone fails: known after 549 edges, 608 of 1,164 bits wrong, 550 of 551 links as
       in the chain report
   * - Throttle0 flop without reset (``make reset-sim-fault``)
     - 585 misses, throttle0 unknown from the first edge in reset

Not checked
-----------

The runs do not check timing, a capture cycle between shifts, shift with the resets asserted, or
hresetn released before ``mc_rst_n``.
