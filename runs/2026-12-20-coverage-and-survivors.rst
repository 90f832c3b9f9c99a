Coverage and the last mutant survivors
======================================

Coverage
--------

The sign-off's coverage check (``signoff run --only coverage``) ran for the first time at commit
e1b8b44. The twelve bench runs already reached every line and all but two branches of the RTL,
above the bar of 90% for both, so no run was added for coverage. The check now runs in CI, in the
function step of ``make test``.

Neither remaining branch can be reached by legal stimulus in a bench run:

* ``event_counters``, the hold of a counter at 0xFFFF_FFFF. Saturation needs 2\ :sup:`32` events,
  about 5.4 s of ``mc_clk`` at one event a cycle.
* ``window_ctrl``, the wait in the drain step. The specification (section "Window start and
  configuration") shows that the last legal activate leaves its update stage by cycle B + 7, and no
  fill issues while the slices are held, so the drain always ends at once and the step never waits.

No exclusion was added for them.

Mutant survivors
----------------

The mutant check at e1b8b44 (``signoff run --only mutants``) left the six survivors named in
"Starved fills and the first mutant run", section "Second mutant run". Four now fail a bench check, and two cannot be told apart from the
design at any port.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Outcome at 350f8d7
   * - 13
     - clock gate of miss entry 11's base register (sc0) held open by its test pin
     - caught by backpressure, where 29 to 32 entries are answered two cycles apart and each row's
       count is read back
   * - 14
     - count bit 7 of way 7 written to cache macro 1 (sc1) stuck at 0
     - caught by spacing, where every way of a set on each macro is evicted after a hit on another
       word of that macro and the model checks each write-back
   * - 22
     - count bit 6 of way 1 captured from cache macro 1 (sc1) stuck at 0
     - caught by spacing, as 14
   * - 109
     - completion term of the held-fill flag (sc0) stuck, so an entry whose fill goes still counts
       as used
     - caught by backpressure, where entries are freed one fill at a time and the throttle must be
       low from the cycle after the fill that leaves four free, one cycle before its request
   * - 90
     - next value of the stage flag of cache macro 1 (sc0) inverted
     - survives, no port shows it
   * - 92
     - ``fetch_asked`` stuck at 0
     - survives, within the interface's bounds

Mutants 14 and 22 survived because the cache update register forwards its word to every later
access of the same word on that macro, however late, until another word of the macro is written.
The high-count rows used one set per macro, so the macro's own contents were never read back.

Mutant 90 gives the stage flag its inverse in every read cycle and its right value in every other
cycle. In a read cycle the flag reaches only the write data of the cache macro, and the macro is
written in a read cycle only during the sweep, which writes every way invalid. The bits that change
are the dirty, tag and count fields of invalid ways, which carry no meaning, and all of a way's
fields are written when it becomes valid.

Mutant 92 lets the core toggle its fetch request in every cycle until its first take after a reset,
instead of once. The register file then makes at most one more send of the same contents, so only
the timing of sends after a reset of ``mc_clk`` changes. The design as built already makes a second
send in some phases, because the reset returns the fetch toggle to 0, which the register file reads
as a request, before the core toggles it again. A probe that is not part of the bench reset
``mc_clk`` at ten phases and wrote CTRL zero to five ``hclk`` cycles after the throttles fell. Right
away and five cycles after, the write waited no state. One to four cycles after, it waited up to 4
states in some phases, with and without the mutation. The interface (section "Transfers and
responses") gives such a write no wait state, since no earlier write is outstanding. The wait stays
within the 12-cycle bound of its section "Registers", and so does the mutant's, so no check from the
documents separates the two.

Each new check was first seen to fail on a copy of the RTL with one surviving mutation applied by
hand and assertions off, in Verilator::

    ERROR cycle 7021: fill of one of many back-to-back responses: sc0 row 0x06a9 requested after 2 more activates, so its count was 4, expected 5
    ERROR cycle 7630: write-back of sc0 bank 24 row 0x0bd1 count 327, expected 455
    ERROR cycle 7126: write-back of sc0 bank 24 row 0x04d1 count 277, expected 341
    ERROR cycle 5627: sc1: throttle low from cycle 5620, the fill that left 4 entries free requested in cycle 5620

The copies for 90 and 92 passed all twelve runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e1b8b44
     - 350f8d7
   * - Lines covered
     - 730 of 730
     - 730 of 730
   * - Branches covered
     - 321 of 323
     - 321 of 323
   * - Mutants caught, general draw
     - 27 of 30 (2 proved equivalent)
     - 30 of 30 (2 proved equivalent)
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - spacing run, Verilator
     - 0.40 s
     - 0.48 s
   * - backpressure run, Verilator
     - 0.26 s
     - 0.49 s
   * - coverage check
     - 239 s
     - 260 s
   * - mutants check
     - 369 s
     - 340 s

The figures at 350f8d7 come from one run of ``signoff run --only lock,design,bench,coverage,mutants``
(342 s of wall time, the checks side by side), which passed design, bench, coverage and mutants. The
bench keeps its twelve runs, the most the sign-off takes, so the new stimulus sits in the spacing
and backpressure runs. Both runs also pass in the simulator. The netlist runs (gatesim) and the
flow were not run.
