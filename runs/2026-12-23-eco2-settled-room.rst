ECO 2: room for fills once the throttle has settled
===================================================

Everything below was run on 2026-12-23 on a newly built machine of the same kind (15 cores,
48 GB), which was otherwise idle. Its layout runs are far faster than those of the earlier
records: a base layout took under two minutes and an ECO 2 layout under one.

Fault
-----

ECO 2 holds a fill at ``ROW_THRESHOLD`` that finds no queue room. A held fill keeps its miss
entry. With eight miss entries, victims preloaded at T - 1 and the blind budget spent, six such
fills were held with the queue at six free entries beyond the reservation (room needs seven).
Two entries were free, so the head failed the second offer condition (F - K >= 4), no table read
was outstanding, and the queue could gain room only from the offer it blocked. The throttle
stayed high until the window start. The new bench run ``held_room`` builds this case at eight
entries. On the previous ECO 2 RTL (9f62870) it fails:

.. code-block:: text

   ERROR cycle 3314: held_room: sc0 throttle high since cycle 3249 with the request register
   empty, no victim owed and no table read outstanding, longer than 64 cycles
   - sc0 at the stall: 2 miss entries free, 6 requests queued, 4 timer actions spent

Mend
----

The queue's low mark keeps R = 3 entries for ordinary activates that are still legal after the
throttle rises. Once the throttle flop has been high for three cycles, every such activate is in
flight and counted, so a fill may also take an entry while free - reserved >= A + V, A being
the activates in flight. Its push leaves the V - 1 entries that the third offer condition needs.
A cycle in which that room holds and the write queue has a free entry clears the entries' held
marks, so the held fills go in turn, each frees its entry, and the head is offered normally. The
specification derives the rule, its effect on R, and the residual state in which no offer is
possible (38 or more requests raised at once at 32 entries, the walk along a bank that the
interface already names). M, the fill wait and the least ``HOLD_CYCLES`` do not change.

Layout attempts
---------------

The new logic sits in each subchannel's ECO logic (``eco2_room``, 31 cells). Where its term
enters the fill path decided the DDR5-7200 grade's timing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Form
     - 7200 setup before the closing stage
     - swaps
     - result
   * - room ORed into the miss unit's fill room, inverted copy by an inverter
     - -20.0 ps
     - 21
     - over the target of 20
   * - the same with the module driving both polarities
     - -31.4 ps
     - 27
     - worse; synthesis rebuilt the inverter
   * - room clears the held marks (64 AND gates on their inputs)
     - +6.8 ps
     - 2
     - kept

The worst paths of the first two forms ran from ``u_sc1.u_mitig.owed[1]`` through the queue's
room compare, the fill room and the candidates' encoders to ``u_sc1.u_miss.candidate_entry``.
The old fill room already arrives at about 700 ps there, so any gate behind it costs the path.
Clearing the held marks takes the term off that path, for one cycle more before a released fill
is a candidate.

The first layouts failed the sign-off's equiv and rtl checks on 2258 registers. The ECO logic
wrote ``4'(~trr_valid_qn)``, which extends the flop's output before inverting it. A simulation of
the ECO netlist from random states against the rule found the room net wrong in 17 of 512
patterns; with the inverted flop output named first, none, and both checks passed.

Review
------

A reviewer who had the requirements, the documents and the patched RTL worked cases through the
mend (design review H1 to H4). H1: four fills at T evicting dirty ways with the write port
stalled were released by the settled room in every cycle, went, were held again and kept the
pass counters at W, which tied the throttle to the write port. The settled room now ends a hold
only with a free write-queue entry. The same retries with two spare queue entries were already
possible and stay as a listed limitation. H2 to H4 changed wording.

Results
-------

Sign-off ``--only equiv,rtl,frozen,slack`` on the layouts of cbf1c68's scripts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``act_tracker_eco2``
     - ``act_tracker_7200_eco2``
   * - setup / hold slack (sign-off)
     - +40.2 / +6.9 ps
     - +28.4 / +7.5 ps
   * - cells added (target)
     - 1,204 (1,600)
     - 1,428 (1,650)
   * - removed / resized / moved
     - 8 / 0 / 0
     - 11 / 5 / 0
   * - nets rerouted (target)
     - 1,978 (2,200)
     - 2,214 (2,600)

The cells-added targets were 1,400 for the nearer-only patch (859 and 855 cells). The mend adds
the room logic and the held marks' gates, and the trial of the mended patch (``make eco2-trial``)
gives 993 and 1,019 cells, so the targets follow by the same rule, the patch and about 0.6 times
as many again. The DDR5-7200 layout needed 1,428, above the old 1,400.

``make eco2-bench``: 38 of 38 runs passed (9 min 33 s with both builds). ``make
eco2-bench-faults``: all six fault patches fail their runs, ``settled_room_ignored`` in
``held_room`` with the stall error above.

``signoff run signoff/act_tracker_7200_eco1.toml --only equiv`` with signoff 1.6d left the same
four registers undecided (``u_sc1.u_miss.free_entries[1]`` to ``[4]``), so that tool row stays.

Not run here
------------

The ``held_room`` run needs eight entries, so the sign-off's bench, which runs the design at 32,
does not run it, and the sign-off's mutants of the new logic meet only the runs at 32 entries.
The workload at 14 to 32 entries, on which the documents' throughput figures rest, was not run
by this project; the figures were measured on the ECO 2 RTL before this mend, which does not
change how fills use macro slots when no row reaches T.

Release run of 37498a0, stopped
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 37498a0 (started 20:38 UTC) rebuilt
every layout equal to those of the working tree (base, ECO 1 and ECO 2 DEFs and netlists compared
byte for byte). The sign-off of ``act_tracker_eco2`` failed its rebuilt check:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 1 s
           fail views/act_tracker_eco2_slow.lib: 1 entries differ from build/eco2/flow/views/act_tracker_slow.lib: (its groups)

The committed Liberty views dated from the session's first ECO 2 layout. ``eco2-views`` calls make
with the final database kept as it is (``-o``), so a new final never remade its views. A new
final database now removes its configuration's views first (9a7156b), and the views of both
grades were committed again from the current layouts, equal to the release run's for the
DDR5-6400 grade. The run was stopped after 20 checks of that sign-off, since it could not pass.

Release run of 9a7156b
----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 9a7156b beside the locked limits,
started 21:09 UTC, with nothing else running on the machine. It rebuilt both base layouts, ECO 1
and ECO 2 of both grades with the figures above (ECO 2: patch 993 and 1,021 cells, removed 8 and
11, rerouted 1,642 and 1,946; closing stage 0 and 5 swaps). At 22:48 UTC, when this record was
written, the sign-off of ``act_tracker_eco2`` had passed 26 checks (lock, rebuilt, size,
placement, structure, grid, macros, crossings, design, equiv, parasitics, electrical, slack,
corners, frozen, lvs, rtl, exceptions, clocks, constrained, sdc, routing, bench 16 of 16,
coverage, drc, mutants), antenna N/A, and was running gatesim. The mutation check's one survivor
is 91, the ``stage_fill`` mutant that ``make eco2-stage-fill`` proves changes no port. The
sign-off of ``act_tracker_7200_eco2``, the DRC seeds and the own checks were still to come, so
this run had no verdict then. The highest memory use logged up to then was about 23 GB; two
layout sign-offs side by side earlier in the session used 35 GB of the 48.

At 23:38 UTC the first sign-off ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 6868 s
   PASS  ir           2 of 2 items passed, 6990 s
   PASS  gatesim      24 of 24 items passed, 7012 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS act_tracker_eco2: 31 passed; not applicable: antenna, levels, faults

The sign-off of ``act_tracker_7200_eco2`` started then and had passed 17 checks at 23:39, with
bench, coverage, mutants, gatesim and power still to run. It, the DRC seeds and the own checks
could not end before this session did, so the DDR5-7200 configuration has no verdict from this
run.
