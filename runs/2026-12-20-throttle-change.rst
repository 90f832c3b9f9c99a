Throttle change: RTL, bench runs and protocol model
====================================================

The throttle now depends only on what drains inside the channel: ``throttle = hold | tracking &
(queue_low | starved)``. Victim refreshes are marked with ``actN_victim``, counted, and allowed under
the throttle, and the resources they may need are reserved when their request is taken. The five
corrections of the review of the change are built with it (specification, activates that the
throttle must not hold back; design review table, C1 to C5). The RTL change is commit 4edeb13 with
66ca392, merged at f3c03ab; the bench and reference model followed on the bench branch, merged at
a631322 and 90539e7.

Rules as built
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Rule
   * - C1
     - A miss entry's pending count stops at 1 + J = 8. A join that finds 8 queues a fallback
       request for the row and restarts the count at 0.
   * - C2
     - ``queue_low`` also holds while the queue's head is held from an offer for any reason. The
       hold timer counts cycles with the head held and the throttle high, and at 256 it releases
       the owed victims or offers the head blind, at most B = 4 times a window.
   * - C3
     - The second offer condition counts one miss entry for every marked activate from the
       intake to its update stage.
   * - C4
     - Owed bits and their reservations clear at the window start's clear pulse, in every cycle
       with tracking disabled and on a release. A marked activate that matches an owed victim
       clears its bit even when it is ignored.
   * - C5
     - Each mitigation queue has 12 entries.

The margin is M = J + 4 + 4 + 1 = 16, and the software rule becomes ``ROW_THRESHOLD`` <= N_flip / 2
- 16 (specification, fill margin and threshold setting).

Bench runs
----------

Each run below was run by the sign-off's bench check (``signoff run ... --only design,bench``) on
the bench branch at 8dcf764, merged as 90539e7. The sign-off's list has 12 entries.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - workload
     - throttle cycles 0, activate interval 2, miss rate 0.1250, fill latency 120, 10,240
       activates
   * - hit_latency
     - 7 cycles
   * - c1_join_cap
     - far side stalled for 2,000 cycles: 8 fallback requests, each after 1 + J + 1 = 9
       activates, at most 38 activates between requests against T + M = 56
   * - c2_held_head
     - throttle up with the head held, blind offer 257 cycles later, the row at 20 activates
       against T + M = 36 when its victims are refreshed
   * - c3_victim_flight
     - the second request is held from cycle 646 to 784, and no victim finds no entry
   * - c4_disable_owed
     - ENABLE = 0 between a take and its victims: the waiting request is offered 8 cycles
       later, a request after ENABLE = 1 in 7 cycles, no protocol error
   * - c5_request_rate
     - one request per 1,000 cycles with victims: victim throttle cycles 0, 12 requests per
       subchannel in 12,115 cycles
   * - table_first
     - two trackers with each other's tables and a scheduler that serves table accesses first:
       longest read 206 cycles, no window start
   * - cross_channel
     - passes, longest read 18,680 cycles, three window starts
   * - victim_refresh
     - 24 requests and 96 victim activates per subchannel
   * - victim_cascade
     - rows at T - 1 along a bank: the queue stalls until the window start, as the
       specification states, no count is lost, 10,182 throttle cycles
   * - queue_level
     - six rows at T - 1 with ``trr_ready`` low: the throttle is low with 1 to 5 requests in use
       and high from 6, and each row is requested once (runs/2026-12-20-survivors-after-change.rst)
   * - ctrl_after_reset
     - see runs/2026-12-20-ctrl-after-reset.rst

Every finding's run was seen to fail on a copy of the RTL without its fix (``make bench-faults``,
patches in ``tests/faults/``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Copy
     - Failure
   * - c1_join_cap
     - requested after 102 activates, over T + M = 56
   * - c2_held_head
     - reached 120 activates before its victims were refreshed
   * - c3_victim_flight
     - a victim of a request offered normally finds no miss entry
   * - c4_disable_owed
     - the hit request took 265 cycles
   * - c5_request_rate
     - throttle high for 240 cycles
   * - table_first
     - fails on the reference model's check of an unexpected table read at cycle 543, not on its
       progress bound; putting back only the old throttle term did not fail the run

Older runs
----------

Runs written for the design before the change were adapted where the specification now asks for
something else: the workload brings its hot rows in one every 6 cycles and runs at T = 64 so that
it raises no request, hit_latency counts uncontended hits only, hammer_fill spreads its tRC phase
over 24 rows so that no victim nears T and checks the join cap, skewed keeps its hot rows eight
below T so that the queue does not raise the throttle during its starved-fill timing, and the
reference model counts an entry left stale by a window start as in use until its response, as
the ordering rules say. backpressure still fails, on the reference model: when several reads of
one table word are outstanding for different rows, the model gives each response to the row with
the oldest miss, while the tracker takes miss entries and offers reads lowest index first, so two
rows' fills land at each other's times and the model's LRU order drifts (signoff/pending). It is
out of the sign-off's list.

Protocol model
--------------

``make model`` was run at aefc60b (merged at 89e5df2) with 4 threads, 17 min in all. It does not
pass: the two-tracker copy ``table_first`` deadlocks, and is kept as a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 14 14

   * - Copy
     - Expected
     - Result
     - States
     - Time
   * - message model
     - pass
     - pass
     - 6,839,980
     - 91 s
   * - pipeline model, cache write in cycle 4 / 6
     - pass
     - pass
     - 109,628 / 705,016
     - 2 s / 16 s
   * - ``cross_channel``
     - pass
     - pass
     - 5,216,862
     - 271 s
   * - ``table_first``
     - pass
     - deadlock (listed miss)
     - 5,002,486
     - 236 s
   * - ``victim_counts``
     - pass
     - pass
     - 1,089,180
     - 31 s
   * - ``cross_channel_present`` (rules as first built)
     - fail
     - fails on the drain check
     - 13,954
     - 3 s
   * - ``table_first_off``
     - fail
     - deadlock
     - 3,679,334
     - 157 s
   * - ``join_cap_off`` (C1 off)
     - fail
     - joins passed 1 + J
     - 357
     - 0 s
   * - ``flight_count_off`` (C3 off)
     - fail
     - no free miss entry
     - 13,323
     - 1 s
   * - ``owed_clear_off`` (C4 off)
     - fail
     - fails on the drain check
     - 1,085,452
     - 45 s

The deadlock of ``table_first`` forms in the first burst, before either throttle has fallen, so the
rule that a scheduler serves a waiting table access first when its throttle falls never applies.
Each tracker then has both of its modelled miss entries, one of them a victim's, waiting in the
other channel, both blind budgets are spent and both throttles are high until a window start. No
count or request is lost. The model runs at a reduced scale (B = 2, a queue of 3, J = 2), and the
stall was not shown at the design's scale. The bench run ``table_first`` makes progress without a
window start, but its traffic does not reach that state. Finding 23 therefore stays open.

Not checked
-----------

Owed bits clear at the clear pulse (cycle B + 10) of a window start and on a release, so a
scheduler that activates a request's victims more than about 260 cycles after the take gets
protocol errors, which set the sticky status bit, although it broke no rule of its own. The
integration notes ask for prompt victims, and the model reaches this state in every run with
victims. The hold timer's 256 cycles and M = 16 are not in the model. C2 cannot be shown in the model,
which has no time. The reference model is exact only where the ports settle the outcome, and
cross_channel checks progress, port rules and counter bounds, not counts.
