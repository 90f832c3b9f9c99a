Release 1.2: ECO 1 on both grades
=================================

Release 1.2 brings functional ECO 1 (``HOLD_CYCLES``, runs/2026-12-21-eco1.rst) into the routed
layouts of both grades of release 1.1, as the configurations ``act_tracker_eco1`` (DDR5-6400) and
``act_tracker_7200_eco1`` (DDR5-7200). Its release command is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone: it rebuilds both base layouts, holds them to release
1.1's sums, applies ECO 1 to each, and runs the two ECO configurations' sign-offs in turn with the
own checks of both ECO'd layouts beside them. The base configurations are signed off by
``make signoff-base``, which was not run at release 1.2 (their layouts are release 1.1's, byte for
byte).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of b108373 started 2026-12-21 16:05
UTC in a folder away from the locked limits, so its lock check found no locked folder and
compared nothing (N/A); it was stopped at 16:16 during the first sign-off. It ran again
from a clean clone of cdf213e beside the locked limits, started 16:17 UTC. cdf213e differs from
b108373 only in README.rst and runs/. Both base layouts matched release 1.1 (base-sums) and both
ECOs gave the figures above; the sign-off of ``act_tracker_eco1`` started at 16:27 UTC. By 17:34
UTC it had passed, with the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 89 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  crossings    9 of 9 items passed, 221 s
   PASS  macros       11 of 11 items passed, 246 s
   PASS  design       14 of 14 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        42 of 42 items passed, 340 s
   PASS  corners      11 of 11 items passed, 355 s
   PASS  frozen       6 of 6 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 1022 s
   PASS  constrained  19 of 19 items passed, 1023 s
   PASS  clocks       16 of 16 items passed, 1023 s
   PASS  sdc          23 of 23 items passed, 1024 s
   PASS  routing      6 of 6 items passed, 3535 s
   PASS  rtl          7 of 7 items passed, 3836 s
   PASS  bench        16 of 16 items passed, 4008 s
   PASS  coverage     3 of 3 items passed, 4364 s
   PASS  drc          3 of 3 items passed, 4418 s
   PASS  mutants      2 of 2 items passed, 4538 s

   PASS  gatesim      24 of 24 items passed, 6328 s
   PASS  power        4 of 4 items passed, 6694 s
   PASS  ir           2 of 2 items passed, 6842 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS act_tracker_eco1: 31 passed; not applicable: antenna, levels, faults

``act_tracker_eco1`` is signed off under the release bars at cdf213e. The one mutant survivor is
mutant 90 in ``row_cache.sv``, release 1.0's.

The sign-off of ``act_tracker_7200_eco1`` started at about 18:20 UTC. By 18:35 it had two
failures, and it cannot end with SIGNOFF PASS:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 213 s
         fail port_buffers: 22 ports meet logic with no buffer or pad between: hwdata[10], hwdata[11], hwdata[12], hwdata[13], hwdata[14] and 17 more
   ERROR equiv        5 of 6 items passed, 308 s
         error registers: 4 of 8393 registers' next states are undecided: u_sc1.u_miss.free_entries[1], u_sc1.u_miss.free_entries[2], u_sc1.u_miss.free_entries[3], u_sc1.u_miss.free_entries[4]

The equivalence item is the tool limit of runs/2026-12-21-eco1.rst. The port-buffer item is a
fault of the ECO at DDR5-7200: that grade's base netlist has no net that already says whether
``hwdata[31:10]`` is zero, so the ECO's logic for the ERROR on a set high bit (the wide register
file module) takes ``hwdata[10]`` to ``hwdata[31]`` (22 ports) from the port nets themselves,
ahead of their input buffers; in the edit list each of those points has the port net as its only
candidate. At DDR5-6400 the ECO reads an existing net and the check passed. The fix is for the ECO
to take a port's buffered net where the port has an input buffer; it is not made in this
session, and the own checks, which passed on this layout, do not look at port buffers.
Its other checks up to then passed (lock, rebuilt, size, placement, structure, grid, macros,
crossings, parasitics, slack, corners, design, frozen, lvs, exceptions, constrained, clocks).

The record that the release compares with
-----------------------------------------

The sign-off refuses ``--release`` together with ``--record``, so the ECO configurations'
figures were recorded first, by runs of their own:

* on the layouts of 54f10fb (release clone, 13:27 to about 14:50 UTC, the DDR5-6400 run started
  18 minutes after the DDR5-7200 one): ``--record --only
  bench,size,placement,routing,power,slack,exceptions,sdc,constrained,frozen,goals``. All named
  checks passed but power, which stopped on the new flops' names (fixed in 8253cb5, see
  runs/2026-12-21-eco1.rst). A first attempt to run both at once was killed by the kernel for want
  of memory, with the function checks of a third run beside them.
* on the fixed layouts of 8253cb5 (main tree, 14:50 to 16:05 UTC): ``--record --only
  slack,power,routing,frozen,goals``. Slack, power, routing and frozen passed; goals failed only
  because placement, which measures the die area, was not named.

.. code-block:: text

   act_tracker_eco1       setup +67.6 ps (func SS)  hold +6.9 ps (FF)  power 42.786 mW
                          cells_added 353  cells_removed 6  cells_resized 0  cells_moved 0  nets_rerouted 452
   act_tracker_7200_eco1  setup +50.2 ps (func SS)  hold +6.9 ps (FF)  power 47.993 mW
                          cells_added 354  cells_removed 6  cells_resized 0  cells_moved 0  nets_rerouted 440

Both were committed in b108373 (runs/signoff.csv).

The first release run, at 54f10fb
---------------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` from a clean clone of 54f10fb started 13:14
UTC and ended 13:26 UTC with 23 of 26 steps passed. It built both base layouts; the DDR5-6400
base-sums step passed; the DDR5-7200 one failed because it walked the DDR5-6400 stages while the
DDR5-6400 ECO did (an input sum moved under it; checked alone afterwards, the DDR5-7200 base layout
matched release 1.1). Both ECOs ran (220 and 224 patch cells, 120 spares, 6 removed, 387 and 402
nets rerouted), and the own checks of both ECO'd layouts passed, 18 of 18. Both sign-offs stopped at
once: "CI and releases compare figures with the record; write it in a run of your own". a135fbf
checks both grades' sums before either ECO starts.

DRC draws
---------

The DRC check ran alone with two more draws of 68 windows on each ECO'd layout of 8253cb5 (the
same build inputs as b108373), one run at a time, ``signoff run signoff/CONFIG.toml --only drc
--seed N``:

.. code-block:: text

   act_tracker_eco1       seed 41  PASS  drc  3 of 3 items passed, 735 s
   act_tracker_eco1       seed 53  PASS  drc  3 of 3 items passed, 626 s
   act_tracker_7200_eco1  seed 41  PASS  drc  3 of 3 items passed, 607 s
   act_tracker_7200_eco1  seed 53  PASS  drc  3 of 3 items passed, 567 s

Equivalence, faults and the bench
---------------------------------

Runs of the equivalence checker against the patched RTL, on the trial and the routed ECO of 8253cb5 (main tree,
2026-12-21 16:07 to 16:16 UTC; the trial was run again there with the same figures):

.. code-block:: text

   make eco1-trial-equivalence GRADE=6400   Verdict: EQUIVALENT   31.4 s
   make eco1-equivalence GRADE=6400         Verdict: EQUIVALENT   33.6 s
   make eco1-trial-equivalence GRADE=7200   Verdict: EQUIVALENT   53.1 s
   make eco1-equivalence GRADE=7200         Verdict: EQUIVALENT   52.2 s

On the layouts before the naming fix (same cells and wires) the same four proofs had given
EQUIVALENT too. The checker compares with ``scan_en`` held at 0, from a reset, and leaves the scan
outputs out; it stands in for the sign-off's undecided equivalence items of
``act_tracker_7200_eco1``.

``make eco1-bench``, every bench run on the patched copy in Verilator with the bench's own build
(optimised), in a clean clone of b108373, whose build inputs are those of cdf213e, 16:05 to 17:33
UTC: 33 of 33 passed (5,234 s, nearly all of it building the bench; the runs took 0.1 to 6.8 s).

The fault patches of ECO 1's runs (``make eco1-bench-faults``, 14 patches, built without
optimisation on 2026-12-21 from the tree of 390a576): all 14 runs ended with BENCH FAIL for their
fault, for example

.. code-block:: text

   hold_decode_size         hold_register      BENCH FAIL  ERROR cycle 266: write 0x00000014:  OKAY, expected ERROR
   hold_compare_late        hold_timer         BENCH FAIL  ERROR cycle 1000: sc0: blind offer at HOLD_CYCLES 256 offered 258 cycles after the throttle rose, expected 257
   hold_timer_9bit          hold_timer         BENCH FAIL  ERROR cycle 6567: sc0: held request for row 0x12bc not offered in 2446 cycles
   hold_not_applied         hold_7200          BENCH FAIL  ERROR cycle 4140: hold_7200: 8 blind actions on victim reads of normal latency at HOLD_CYCLES 320
   hold_trc_unspaced        hold_trc_spacing   BENCH FAIL  ERROR cycle 4252: bench: sc0 fourth victim 11 cycles after its take

The sign-off's function checks of ``act_tracker_eco1`` (``--only lock,design,bench,coverage,mutants``
on 390a576's patched copy, 13:09 to 14:13 UTC, beside the record runs): lock, design, bench (16 of
16) and mutants (2 of 2; the one survivor is mutant 90 in ``row_cache.sv``, release 1.0's, which
no port can see) passed; coverage stopped because its build had not ended after the default 60
minutes on the loaded machine, which is why both ECO configurations now have ``patience = 5``.
