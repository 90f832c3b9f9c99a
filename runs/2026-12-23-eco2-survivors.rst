Mutant survivors of ECO 2
=========================

The sign-off's mutation check on ``act_tracker_eco2`` passed with two surviving mutants, both in
``row_cache.sv`` of the patched copy (``build/eco2/src``) and both in subchannel 0's cache:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Line
     - Change
   * - 245
     - ``write_room`` stuck at 1 in ``evict_write``, the write-back choice of a fill or activate
       whose victim way is dirty
   * - 161
     - the load of lane 1's ``stage_fill`` changed; release 1.0 and 1.2 reported the same mutant
       (line 154 of the unpatched RTL) as the next value of ``stage_fill`` inverted

The first now fails a new bench run. The second cannot change any port for legal input, and a
miter of the two row caches proves it.

Write queue room of a fill
--------------------------

``evict_write`` decides only for fills: the fresh split of an activate checks ``write_room`` on its
own, and with a fresh split evicting beside the fill the choice reads ``write_room_spare``. With
the mutant, a fill whose dirty way finds the write queue full, in an update stage without such a
split, pushes its write-back instead of a request for the evicted row. The queue holds eight
entries, so the push goes over the oldest one: that write-back is lost, the new one leaves twice,
and the evicted row is never requested.

The mutation was applied by hand to copies of the patched RTL, once in both lanes and once in lane
1 only, and built in Verilator without optimisation. Run with ``+verilator+noassert``, as the check
builds the RTL without assertions, ``held_fill_order`` fails the first copy and passes the second::

    ERROR cycle 1737: write-back of sc0 bank 24 row 0x6208 (window 1, count 3) with no eviction of it

Its held fill lies on cache macro 0, and no run had such a fill on macro 1. The new run
``fill_write_full`` stalls the write port, places eight dirty ways in set 41 (macro 1), and sends
seventeen rows into set 8 (macro 0), whose last nine evictions fill the write queue and the port
register. One miss on each macro then fills into its full set, with no activate in the update
stage. Each fill must request its evicted row at once, leave nine write-backs held, and that row
must never be written. The victims' own misses go to sets of their own, so the second fill still
finds its set as placed. On the lane 1 copy the run fails at the first fill::

    ERROR cycle 1335: fill_write_full: no request for row 0x5029, the dirty way of the fill of row 0xca29 on macro 1, with the write queue full

With the RTL assertions on, ``write_overflow`` of the miss unit stops that copy first, without a
verdict. The fault patch ``eco/eco2/faults/write_room_ignored.patch`` therefore leaves the
assertion out with the mutant in lane 1; ``make eco2-bench-fault-write_room_ignored`` ends with
the line above and BENCH FAIL (build and run 5 min 9 s). The run is in ``ECO2_BENCH_RUNS`` and in
the entry ``c1_join_cap,c2_held_head,queue_level,backpressure,held_fill_order,fill_write_full`` of
``eco/eco2/design.json``. ``ECO2_RELEASE_RUNS`` keeps its two runs, since release 1.2 takes a fill
with a full write queue the same way.

The stage_fill flag of lane 1
-----------------------------

A literal inversion of the load condition would load ``stage_fill`` in read cycles. ``slot_fill``
is 1 in every read cycle, because no activate issues in the cycle before, so every activate of
macro 1 would update as a fill. That copy differs at the ports (below) and is not what the check
left alive. The mutant of the earlier reports loads the inverse of the flag's whole next value.
``read_cycle`` alternates after reset, so the flag is inverted in every read cycle and right again
in every update cycle. In a read cycle and in the cycle after a reset cycle ``check_valid`` is low,
so the flag reaches only two places there:

* ``upper_act`` and with it ``lookup_bank`` and ``lookup_row``. The miss unit uses the lookup only
  through ``allocate``, ``add``, ``restart`` and ``fallback``, all gated by ``act_miss``.
* The dirty bit and count of the macro's write data. Outside an update stage only the sweep writes,
  and it writes every way invalid. An invalid way never hits and is never a dirty victim, since a
  write-back or a replacing request needs a set with no invalid way, and its dirty bit and count
  are written whole when it becomes valid. The write queue stores ``writeback_count`` only with a
  push.

``make eco2-stage-fill`` checks this. ``eco/eco2/stage_fill/lane_copy.py`` writes copies of the
patched ``row_cache.sv`` with the macros cut at their ports, the lane registers as outputs, the
gated registers on their clock gate's enable (scan off) and the design's assertions left out.
``eco/eco2/stage_fill/miter.sv`` drives the original and an edited copy with the same inputs and
assumes:

* ``read_cycle`` as the intake makes it, low in reset and toggling after, and activates and fills
  only in read cycles,
* ``clear`` only with the cache idle and no activate or fill while ``sweeping``, as in the
  window-start sequence (DRAIN waits for ``drained``, and the hold keeps fills and activates out),
* both copies alike at power-up, with reset in the first cycle, and the read data of each macro
  alike after an enabled cycle (equal valid bit, tag and rank, and equal dirty bit and count in a
  valid way).

It asserts equal ports (``writeback_count`` with a push, the lookup with a miss), equal macro
enables and addresses, alike write data, and the lane registers equal or alike, with lane 1's flag
equal exactly after a read cycle. Alike writes at equal addresses keep the two macros alike, which
gives the read assumption. The command, from ``mk/eco2.mk``::

    yosys -m slang -q -l build/eco2/stage_fill/next_inverted.log -p "read_slang -DEDITED=row_cache_next_inverted \
      build/eco2/stage_fill/original.sv build/eco2/stage_fill/next_inverted.sv eco/eco2/stage_fill/miter.sv \
      --top stage_fill_miter; hierarchy -top stage_fill_miter; proc; flatten; chformal -lower; opt -fast; \
      sat -tempinduct -prove-asserts -set-assumes -maxsteps 4"

.. list-table::
   :header-rows: 1

   * - Copy of lane 1
     - Result
     - Time
   * - next value inverted (the survivor)
     - Induction step proven: SUCCESS, at length 2
     - 49 s
   * - load condition inverted
     - model found for base case: FAIL, at step 3
     - 31 s

The target passes only with both results. On the second copy a run of the miter with only the port
checks (``-DPORTS_ONLY``, ``sat -seq 6``, by hand) found ``act_miss`` and the lookup differing at
step 6, an activate of macro 1 that the edited copy updates as a fill. The flow's equivalence
checker was not tried: the two copies differ at the macro ports (the dirty bit and count of
invalid ways in the sweep's write data), so the proof needs the relation between the two copies'
macros, which the miter states.

Bench
-----

``make eco2-bench`` on the patched copy with the new test patch built the bench and ended every run
with BENCH PASS, in 60 min wall time for build and runs (most of it the build, on a machine shared
with a release run). The same sources built without optimisation passed the same runs as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Optimised build (make eco2-bench)
     - Build without optimisation
   * - Runs passed
     - 36 of 36
     - 36 of 36
   * - Time of all runs
     - 28.8 s
     - 128.7 s
   * - ``fill_write_full``
     - 0.10 s, about 1,600 cycles
     - 0.37 s

Not done
--------

The sign-off's mutation check was not run again. The other fault patches of ``eco/eco2/faults``
were not run again; the change adds a run and leaves the others as they were. The copy with the
load condition inverted was not run in the bench.
