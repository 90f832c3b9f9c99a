CTRL writes after a reset of mc_clk
===================================

A probe outside the bench had reset ``mc_clk`` at ten phases and written CTRL zero to five ``hclk``
cycles after the throttles fell. Writes one to four cycles after the fall waited up to 4 states,
where the interface (section "Transfers and responses") promised none, since no earlier write was
outstanding.

Cause
-----

The reset returns the core's fetch toggle to 0. The register file read the change as a fetch
request and sent its contents while the core was still in reset. The core toggles the request again
at its first edge with register-file-valid seen high. When the first send reached the core's
acknowledge in that same cycle, the core took it as the fetch, and the throttles fell two
``mc_clk`` edges after the take. The register file then saw the acknowledge and the new toggle
together and made a second send of the same contents. A write sampled while the second send was
unacknowledged waited for it, which is the probe's wait.

The same race had a second effect. The register slave counted a send as busy only once it had
started, and a pending fetch request was not counted. A CTRL write sampled at the edge at which the
second send started, or held until that edge by the first send, ended without waiting for it, and
its own send left only after the second send had been acknowledged. ENABLE written there took
effect at the 12th ``mc_clk`` edge after the write, where the section "Window and configuration"
gives the tenth.

One sweep point at 0.10 ns and 5.00 ns shows the order before the fix, times in ns within the
sweep's 10 ns frame:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0.10
     - ``mc_rst_n`` falls, the fetch toggle goes to 0 at the next ``mc_clk`` edge
   * - 5.37
     - first send (``hclk``)
   * - 10.63
     - first send taken as the fetch, fetch toggle back to 1
   * - 13.13
     - throttles fall
   * - 13.37
     - a write sampled here waits 1 state for the first send's acknowledge
   * - 15.37
     - second send (``hclk``), a write sampled here waits no state, and its own send waits
   * - 17.37
     - a write sampled here waits 4 states, until 25.37, for the second send's acknowledge

Fix
---

The RTL freeze was lifted for this release, and ``cfg_cdc`` now serves only a rise of the fetch
toggle, so the reset's fall sends nothing. A fetch request not yet sent counts as busy, so a write
can no longer be sent behind it::

    -  assign fetch_pending = (fetch_view != fetch_served);
    +  assign fetch_pending = fetch_view && !fetch_served;
    -  assign config_busy = config_dirty || clear_pending || !config_idle;
    +  assign config_busy = config_dirty || clear_pending || fetch_pending || !config_idle;
    -        fetch_served <= fetch_view;
    +      fetch_served <= fetch_view && (fetch_served || push);

``fetch_served`` now clears whenever the synchronised toggle is low and is set by a send made while
it is high. The change adds no crossing. ``fetch_view`` already came through its synchroniser, and
``config_busy`` stays in the ``hclk`` domain. The handshake was followed through each reset case:

.. list-table::
   :header-rows: 1

   * - Reset
     - Fetch handshake
   * - ``mc_rst_n`` alone
     - The toggle falls in reset and ``fetch_served`` clears. The rise after reset is sent once.
   * - ``hresetn`` alone
     - ``fetch_served`` resets to 0 with the toggle high, so the send after the read-back serves it,
       as before. It is the send that the read-back makes in any case.
   * - Both, ``hresetn`` released first
     - The toggle is low while the core is in reset. Its rise is sent once.
   * - Both, ``mc_rst_n`` released first
     - The core asks for its fetch before the read-back's send arrives, takes that send as the fetch,
       and the rise of its request is sent a second time. This was so before the change as well.
   * - ``hresetn`` during the fetch
     - The read-back's send serves the pending rise, and ``fetch_served`` is set with it.

A reset too short for the register file to see the toggle low would leave the core without a fetch,
as it did before the change. The interface's minimum reset of four ``mc_clk`` cycles holds the
toggle low for more than two ``hclk`` periods. With ``ENABLE`` = 1 the throttles stay high through
the window start after the fetch, which ends long after every acknowledge.

Bench run
---------

``ctrl_after_reset`` resets ``mc_clk`` alone at 40 phases of the 10 ns clock pattern and eight
lengths from 5.00 to 6.75 ns, every reset after the first, and writes CTRL 0 with its address phase
at each of the first eleven ``hclk`` edges after the throttles fall (2,880 writes). At the 5.00 ns
length it writes CTRL 1 as well and counts the ``mc_clk`` edges until the throttles rise (440
writes). It now holds the design to its figures as built: at most 1 wait state at edge 0, none
later, and ENABLE by the eighth edge. It is still not in ``BENCH_RUNS`` or the sign-off's run
groups::

    make bench-ctrl_after_reset BENCH_RUNS=ctrl_after_reset
    make bench-sim-ctrl_after_reset BENCH_RUNS=ctrl_after_reset

.. list-table::
   :header-rows: 1

   * - Edge after the fall
     - Before: writes that waited
     - Before: most wait states
     - Before: ENABLE by edge
     - After: writes that waited
     - After: most wait states
     - After: ENABLE by edge
   * - 0
     - 180 of 360
     - 1
     - 12
     - 180 of 360
     - 1
     - 8
   * - 1
     - 124 of 360
     - 4
     - 12
     - 0 of 360
     - 0
     - 8
   * - 2
     - 248 of 360
     - 4
     - 8
     - 0 of 360
     - 0
     - 7
   * - 3
     - 248 of 360
     - 3
     - 8
     - 0 of 360
     - 0
     - 8
   * - 4
     - 248 of 360
     - 2
     - 8
     - 0 of 360
     - 0
     - 8
   * - 5
     - 124 of 360
     - 1
     - 8
     - 0 of 360
     - 0
     - 8
   * - 6 to 10
     - 0 of 360 each
     - 0
     - 8
     - 0 of 360 each
     - 0
     - 8

Writes at edge 0 that wait 1 state are held by the fetch's own acknowledge, which can still be on
its way when the throttles fall. On the design before the fix the tightened run fails with 30
errors (21 waits, 9 ENABLE), for example::

    ERROR cycle 410: ENABLE written at hclk edge 0 after the throttles fell (reset at 0.10 ns for 5.00 ns) took effect at mc_clk edge 12, at most 8 allowed

The register runs, in the simulator and in the Verilator build of ``mk/bench.mk``:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Verilator
   * - ``registers``
     - BENCH PASS, 3.3 s
     - BENCH PASS, 1.2 s
   * - ``mc_reset``
     - BENCH PASS, 1.6 s
     - BENCH PASS, 0.5 s
   * - ``first_transfer``
     - BENCH PASS, 3.0 s
     - BENCH PASS, 0.9 s
   * - ``core_in_reset``
     - BENCH PASS, 1.3 s
     - BENCH PASS, 0.4 s
   * - ``h_reset``
     - BENCH PASS, 2.9 s
     - BENCH PASS, 1.0 s
   * - ``ctrl_after_reset``
     - BENCH PASS, 7.7 s
     - BENCH PASS, 27.9 s

The simulator's times include its compile. Both give the same figures for ``ctrl_after_reset``.
The Verilator build took 13 min 44 s on three cores.

``tests/faults/bench_fault.sh ctrl_after_reset_bound ctrl_after_reset`` applies
``tests/faults/ctrl_after_reset_bound.patch``, which allows no wait state, and the run fails with
30 errors such as::

    ERROR cycle 413: CTRL write at hclk edge 0 after the throttles fell (reset at 0.10 ns for 5.00 ns): 1 wait states, at most 0 allowed

Synthesis
---------

``make synth`` builds the change. It reports 30,878 cells, 8,477 of them registers, and an area of
16,481.8 with the clock met by 2 ps at its layout estimate. The commit before the change gives
31,014 cells, the same registers, 16,489.1 and 1 ps. The difference of 136 cells is more than three
lines of logic account for and was not traced.

Other resets and late synchroniser edges
----------------------------------------

A copy of the bench outside the repository pulled ``hresetn`` low with ``mc_rst_n`` and released it
3 or 20 ns before or after ``mc_rst_n``. Copies of ``cfg_cdc`` with one more stage after a
synchroniser stood in for a late edge, since the simulator has no metastability. These gave the
bounds that the interface now states:

.. list-table::
   :header-rows: 1

   * - Case
     - Edges with waits
     - Most wait states
     - ENABLE by edge
   * - ``mc_rst_n`` alone, or both with ``hresetn`` released first
     - 0
     - 1
     - 8
   * - The same, acknowledge synchroniser one stage late
     - 0 and 1
     - 2 at edge 0, 1 at edge 1
     - 8
   * - The same, acknowledge, fetch and request synchronisers one stage late
     - 0 and 1
     - 2 at edge 0, 1 at edge 1
     - 9
   * - Both, ``mc_rst_n`` released first, before the fix
     - 0 to 5
     - 4
     - 12
   * - Both, ``mc_rst_n`` released first
     - 0 to 5
     - 6 at edge 0, 1 at edge 5
     - 8
   * - The same, three synchronisers one stage late
     - 0 to 8
     - 9 at edge 0, 1 at edge 8
     - 9

With ``mc_rst_n`` released first a write after the fall still waits for the second send. It now
waits up to 6 states where it used to slip ahead, which is what keeps ENABLE at the eighth edge.
The interface states this case with a bound of 9 states at the first nine edges.

Mutant 92
---------

Mutant 92 (``fetch_asked`` stuck at 0) lets the core toggle its fetch request in every cycle until
its first take, so the register file sees further rises and makes further sends after the fall. On
the fixed design ``ctrl_after_reset`` kills it in the simulator with 30 errors. Writes waited up to
6 states at edge 0 and 5 at edge 1, in 270 or more of 360 writes at each of edges 0 to 4::

    ERROR cycle 421: CTRL write at hclk edge 0 after the throttles fell (reset at 0.10 ns for 5.00 ns): 6 wait states, at most 1 allowed

The sign-off's mutant check runs only its own run groups, so the mutant counts as killed there only
once ``ctrl_after_reset`` is added to them.

Not checked
-----------

The case of both resets with ``mc_rst_n`` released first keeps its second send. A change that lets
the read-back's send stand for the fetch was not made, because with a late acknowledge the register
file could take a dropped send as the fetch. The bench has no run for either order of both resets,
and the figures above come from the copy. The late-edge figures model a synchroniser that is late
at every crossing, not the worst single late edge. THRESHOLDS, WINDOW_CYCLES and STATUS writes
after the fall were not written. They take the same path with the check's one state on top.
Mutant 92 was run in the simulator only. The netlist runs, the layout, the equivalence check and
the sign-off were not run on the change.
