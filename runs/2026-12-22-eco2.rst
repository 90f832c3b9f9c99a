ECO 2: first layouts of the mend, and the DDR5-7200 ECO 1 port fix
===================================================================

ECO 2 mends two faults of release 1.2 (and 1.1): a deferred refresh request that is never sent,
and a ready fill that waits past the longest fill wait. The mended rules are in the
specification (Miss handling, Fills, Victim activates, Offering a request, Hold limit, Fill
margin and threshold setting, Functional ECO 2); the RTL change is ``eco/eco2/rtl.patch`` (commit
1e28069), applied after ECO 1's patches. This record holds the runs of 2026-12-22 on the commits
named below. Nothing in it is signed off.

ECO 1 at DDR5-7200: the port fix
--------------------------------

The release 1.2 run had failed ``act_tracker_7200_eco1`` on electrical/port_buffers: the ECO's
wide register file took ``hwdata[31:10]`` from the port nets, ahead of their buffer chains. The
edit step ``eco_buffered`` now takes each port's input buffer output (commit 50c850f). The
DDR5-6400 edits do not use it. Rebuilt with ``make eco1-final eco1-views GRADE=7200`` and
checked with ``signoff run signoff/act_tracker_7200_eco1.toml --only electrical,slack,frozen``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=1.111 setup_slack_ns=0.05016 hold_slack_ns=0.007471

402 nets were rerouted (440 before). ``make eco1-own GRADE=7200 ECO1_BUILT=1`` passed 9 of 9.
The Liberty views of that grade were written again and committed. The rest of that
configuration's sign-off was not run again; its equivalence item stays a tool limit (README).

The ECO flow changes of this session (ECO_NAME, ECO_SPARES, dont_touch lifted during edits,
chain shares, dead-driver tracking) leave ECO 1 as it was: ``make eco1-final GRADE=6400`` rebuilt
the same DEF and netlist (md5 88735cf6... and 41f7117f...) after each of them.

ECO 2 layout attempts
---------------------

``make eco2-final GRADE=...`` runs ``flow/eco1.tcl`` with ``ECO_NAME=eco2`` on the grade's ECO 1
final database: points found by function in its netlist (``eco/eco2/find_points.py``; every
required point exists in both grades), the ECO logic (``eco/eco2/logic.sv``) synthesized alone,
86 new scan flops on existing ``mc_clk`` leaves, five or six appended to each of chains 0 to 14,
no spare gates, repair on new cells only, incremental routing. Figures are the flow's own
routed timing (SS setup, FF hold, ``mc_clk``):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Attempt
     - 6400 setup
     - 6400 hold
     - 7200 setup
     - 7200 hold
   * - 1: backed count added to the reservation bits
     - -307.1 ps (490)
     - +7.6 ps
     - -221.3 ps (378)
     - -3.1 ps
   * - 2: room and spare-room nets taken over, room from the free nets
     - +24.0 ps
     - +7.3 ps
     - -153.6 ps (197)
     - +7.8 ps
   * - 3: room from the queue's count registers
     - +30.5 ps
     - +7.7 ps
     - -48.6 ps (12)
     - +7.7 ps
   * - 3b: the same in sum form (the committed RTL)
     - +6.6 ps
     - +7.2 ps
     - -117.6 ps (71)
     - +7.8 ps
   * - 4: as 3b, with the backed marks' allocate inputs connected
     - -119.9 ps (7)
     - +7.7 ps
     - -230.5 ps (27)
     - +7.5 ps
   * - 5: as 4, backed allocation from the old allocation term
     - -133.6 ps (14)
     - +7.0 ps
     - -168.0 ps (27)
     - +5.2 ps

Numbers in parentheses are failing endpoints. In attempts 1 to 3b an edit passed each miss
entry's allocate net as an object handle instead of its name, so the 64 allocate inputs of the
backed marks were left undriven; only attempt 4 builds the RTL's function, and its figures are
the ones that count. Attempt 5 (commit of this record) adds 1,354 cells at DDR5-6400 (36 start
cells removed, 3,360 nets rerouted) and 1,414 at DDR5-7200 (48 removed, 2,588 rerouted). Attempt 4 adds 1,370 cells at DDR5-6400 (36 start cells removed, 3,412 nets
rerouted) and 1,430 at DDR5-7200 (48 removed, 3,038 rerouted), about 3.6% of the placed cells.

Causes read from the paths:

* Attempt 1: the backed count added into the reservation bits sits on the reservation's path into
  the fill-room and fill-ready terms (the ECO 1 layout has +83 ps through those bits at
  DDR5-6400), and the nearer-candidate compare followed the old candidate encoder.
* Attempts 2 and 3: with the backed entries taken from the free count, the DDR5-7200 paths run
  from ``trr_valid`` or ``stored_count`` through the ECO's room compare, the fill-ready terms and
  the old encoder into ``candidate_entry``; the nearer choice was moved beside the encoders.
* Attempt 4: the worst paths end at ``u_sc0.u_mitig.throttle`` (-131.9 ps at DDR5-6400 from
  ``u_sc0.u_cache.lane[1].stage_valid``, -239.8 ps at DDR5-7200 from ``u_sc0.u_intake.marked``).
  They run through the backed allocation term, built as the OR of the 32 allocate nets, into the
  update-stage pin of the reservation-after adder and on to the throttle level.

* Attempt 5: the backed allocation term now comes from the old allocation term (a miss that joins
  no entry and may allocate); the worst paths still end at the throttle (-138.7 ps at DDR5-6400
  from ``u_sc1.u_cache.lane[1].stage_valid``, -181.6 ps at DDR5-7200 from
  ``u_sc0.u_cache.lane[1].stage_tag[6]``), through the join compare of the update stage. Any
  term that depends on whether the update stage's victim allocates meets the throttle in the same
  cycle, so this path needs a different accounting, not a faster gate.

Equivalence: ``make eco2-equivalence GRADE=6400`` on attempt 4 ended INCONCLUSIVE (exit 2, the
relation search used up its budget at 1,285 s and paired no registers). Attempt 3b's run was
rejected for the undriven allocate nets. Neither grade's ECO netlist is proven.

Not run: the ECO's trial figures as targets, views, own checks, the sign-off of
``act_tracker_eco2`` and ``act_tracker_7200_eco2``, the test patch's runs in the sign-off.

Next
----

Take the victim's allocation out of the throttle's cycle: let the update stage's reservation
leave the pipeline count as in release 1.2 and keep it for a backed entry by a term known a cycle
earlier, or count a reserved victim that misses as held until its update stage is registered, and
define the RTL the same way; read the remaining DDR5-7200 candidate paths; and debug the
equivalence on one subchannel's miss unit before the whole netlist.
