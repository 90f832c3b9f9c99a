CTRL writes after a reset of mc_clk
===================================

A probe outside the bench had reset ``mc_clk`` at ten phases and written CTRL zero to five ``hclk``
cycles after the throttles fell. Writes one to four cycles after the fall waited up to 4 states,
where the interface (section "Transfers and responses") promised none, since no earlier write was
outstanding.

Cause
-----

The reset returns the core's fetch toggle to 0. The register file reads the change as a fetch
request and sends its contents while the core is still in reset. The core toggles the request again
at its first edge with register-file-valid seen high. When the first send reaches the core's
acknowledge in that same cycle, the core takes it as the fetch, and the throttles fall two
``mc_clk`` edges after the take. The register file then sees the acknowledge and the new toggle
together and makes a second send of the same contents. A write sampled while the second send is
unacknowledged waits for it, which is the probe's wait.

The same race has a second effect. The register slave counts a send as busy only once it has
started, and a pending fetch request is not counted. A CTRL write sampled at the edge at which the
second send starts, or held until that edge by the first send, ends without waiting for it, and its
own send leaves only after the second send has been acknowledged. ENABLE written there took effect
at the 12th ``mc_clk`` edge after the write, where the interface gives the tenth.

One sweep point at 0.10 ns and 5.00 ns shows the order, times in ns within the sweep's 10 ns frame:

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

Bound or fix
------------

The RTL is frozen, so the interface now states the behaviour as built, and the fix is left for a
reviewed ECO. The section "Transfers and responses" says that a configuration or STATUS write
sampled at one of the first nine ``hclk`` edges after the throttles fall can wait up to 6 states,
none from the tenth edge, and that ENABLE written at the first three edges takes effect no later
than the 17th ``mc_clk`` edge after the write. These bounds come from counting the crossings with
each synchroniser one edge late, and the section also gives the figures at the nominal periods.
The table's waits are now for an earlier send rather than an earlier write.

A change in ``cfg_cdc`` removes both effects. The register file serves only a rise of the fetch
toggle, so the reset's fall sends nothing, and a pending fetch request counts as busy::

    -  assign fetch_pending = (fetch_view != fetch_served);
    +  assign fetch_pending = fetch_view && !fetch_served;
    -  assign config_busy = config_dirty || clear_pending || !config_idle;
    +  assign config_busy = config_dirty || clear_pending || fetch_pending || !config_idle;
    -        fetch_served <= fetch_view;
    +      fetch_served <= fetch_view && (fetch_served || push);

It adds no crossing. A reset too short for the register file to see the toggle low would leave the
core without a fetch, as it does today.

On a copy with this change, ``ctrl_after_reset`` in the simulator gave no wait state from edge 1
after the fall, 1 state at edge 0 in 180 of 360 writes (the fetch's own acknowledge), and ENABLE
by the eighth edge everywhere. ``registers``, ``mc_reset``, ``first_transfer``, ``core_in_reset``
and ``h_reset`` passed on the copy. The change was not synthesized, and the interface would need
its after-reset paragraph rewritten with it.

Bench run
---------

``ctrl_after_reset`` resets ``mc_clk`` alone at 40 phases of the 10 ns clock pattern and eight
lengths from 5.00 to 6.75 ns, every reset after the first, and writes CTRL 0 with its address phase
at each of the first eleven ``hclk`` edges after the throttles fall (2,880 writes). At the 5.00 ns
length it writes CTRL 1 as well and counts the ``mc_clk`` edges until the throttles rise (440
writes). It fails a write that waits more than 6 states at edges 0 to 8 or any state later, and an
ENABLE that takes effect after the 17th edge at edges 0 to 2 or after the tenth later. It is not in
``BENCH_RUNS`` or the sign-off's run groups yet::

    make bench-ctrl_after_reset BENCH_RUNS=ctrl_after_reset
    make bench-sim-ctrl_after_reset BENCH_RUNS=ctrl_after_reset

Both pass, with the same figures. The run takes 28 s in the Verilator build and about 4 s in the
simulator, which is long for one sign-off group, so the lead may want fewer lengths there.

.. list-table::
   :header-rows: 1

   * - Edge after the fall
     - Writes that waited
     - Most wait states
     - ENABLE effective by edge
   * - 0
     - 180 of 360
     - 1
     - 12
   * - 1
     - 124 of 360
     - 4
     - 12
   * - 2
     - 248 of 360
     - 4
     - 8
   * - 3
     - 248 of 360
     - 3
     - 8
   * - 4
     - 248 of 360
     - 2
     - 8
   * - 5
     - 124 of 360
     - 1
     - 8
   * - 6 to 10
     - 0 of 360 each
     - 0
     - 8

Writes at edge 0 that wait 1 state are held by the fetch's own acknowledge, which can still be on
its way when the throttles fall. The register runs ``registers``, ``mc_reset``,
``first_transfer`` and ``core_in_reset`` still pass in the simulator.

The check was seen to fail on a copy. ``tests/faults/bench_fault.sh ctrl_after_reset_bound
ctrl_after_reset`` applies ``tests/faults/ctrl_after_reset_bound.patch``, which tightens the bound
to 3 wait states, and the run fails with 30 errors such as::

    ERROR cycle 1133: CTRL write at hclk edge 2 after the throttles fell (reset at 0.10 ns for 5.00 ns): 4 wait states, at most 3 allowed

Mutant 92
---------

Mutant 92 (``fetch_asked`` stuck at 0) still survives. It lets the core toggle its fetch request in
every cycle until its first take, so the register file makes the second send in a few more phases
(258 instead of 248 waiting writes at edge 2), but never a third send after the fall and never a
longer wait. Its figures lie within every bound above, and the run passes on it. With the change
above, the design as built makes no send after the fall, and a tighter bound would catch the
mutant.On the changed copy the mutant made writes wait up to 6 states at edge 0
and up to 5 at edge 1, in 270 or more of 360 writes per edge, where the changed design waits at most
1 state at edge 0.

Not checked
-----------

The bounds with late synchroniser edges are derived by counting, since the simulator has no
metastability. At nominal periods the count gives ENABLE at the 13th edge in one phase, which no
sweep point with ENABLE reached, so the interface says "about the 12th". THRESHOLDS, WINDOW_CYCLES and STATUS writes after the fall were not
written by the run; they take the same path with the check's one state on top. The netlist runs,
the sign-off and the flow were not run.
