Finding 23 at full scale: the bench run table_stall
===================================================

The cross-channel model stalls at its reduced scale when both throttles rise in one burst before
either falls (specification, protocol models). The bench run ``table_stall`` looks for the same stall
at the design's figures: a queue of 8 + V = 12 entries, R = 3, V = 4, 32 miss entries of which 4 are
kept for victims, B = 4, a hold timer of 256 cycles and J = 7. It failed at first, with requests held
at the port through the burst. A sweep of the take delay then showed that requests must be taken at
once, and the run now keeps that rule and passes. The held port moved to ``table_stall_held``, which
checks the throughput that such a scheduler costs and passes. Neither is in the sign-off's list.

Setup
-----

Each subchannel stands for one tracker and holds the other's table, as in ``cross_channel``. A table
read or write is answered 110 cycles after the other subchannel's scheduler has opened its table
row. The schedulers keep every rule of the interface: one activate every two cycles, no ordinary
activate once the throttle has been high for two cycles, every owed victim activated once, marked
and at once, and a waiting table access before any own activate. By default a waiting table access
also goes ahead of victim activates in every cycle in which an ordinary activate is legal, which is
the strict reading of the table-first rule. In ``table_stall`` every request is taken in the cycle
it is offered, and ``+stall_take_delay=D`` takes each one D cycles after its first offered cycle.
``table_stall_held`` holds ``trrN_ready`` low from the burst until both schedulers have stopped on
their throttles. ``GROUP_THRESHOLD`` is 2, ``ROW_THRESHOLD`` is 400 and ``WINDOW_CYCLES`` is 24,000.

Rows are brought to T - 1 = 399 through a preloaded table count and one miss each. The victims of
every request lie in split groups and have never been activated, so they miss. ``table_stall``
passes when every read returns and every request is taken within 2,000 cycles (the bound of
``table_first``), with no window start, and no take comes later than the cycle of its offer.
``table_stall_held`` passes when the stall drains by the second window start after the burst, with
no protocol error and with the event counters agreeing with the model at the end. On a stall both
print the throttles, the queue levels, the budgets, the free miss entries, the reads out and the
time without a response or take, and then follow the stall through the next two window starts.

Shapes
------

Each shape is selected by a run and its plusargs. An aggressor is a row that crosses T in the
burst. Its steps are rows two apart above it, all at T - 1, so each step's request has the next step
among its victims and queues a request again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Shape
     - Plusargs
     - Result
   * - 1. Eight aggressors per side, every victim a miss, requests taken at once
     - ``table_stall +stall_chain=0 +stall_aggressors=8 +stall_victims_first``
     - passes: queue peak 3, no blind request, longest read 137 cycles
   * - 2. Twelve aggressors, the port holding requests until both schedulers have stopped on their
       throttles
     - ``table_stall_held +stall_chain=0 +stall_victims_first``
     - passes: queue peak 8, entries below 4 from cycle 805, one blind request per side, then the
       queue empties and the throttles fall, longest read 435 cycles
   * - 3. Shape 2 with eight ordinary misses just ahead of the burst
     - ``table_stall_held +stall_chain=0 +stall_misses=8 +stall_victims_first``
     - passes: one blind request per side, longest read 470 cycles
   * - 4. Five aggressors with eight steps, requests taken at once, victims ahead of table accesses
     - ``table_stall +stall_aggressors=5 +stall_victims_first``
     - fails: budgets spent in cycle 2,365, four requests queued, stall up to the window start
   * - 4a. Shape 4 with table accesses ahead of victims
     - ``table_stall +stall_aggressors=5``
     - passes: longest read 207 cycles, no blind request
   * - 5. Twelve aggressors with eight steps, port held, table accesses ahead of victims
     - ``table_stall_held``
     - stalls to the second window start: see below
   * - 5, far side answering in 60 cycles without the other channel
     - ``table_stall_held +stall_far_answers``
     - passes: 108 requests per side, longest read 60 cycles, no blind request

Shape 5 with ``+stall_victims_first`` stalls in the same way and at the same cycles. With requests
taken at once (``table_stall``) it passes, with a longest read of 215 cycles. The shapes were rerun
under the two runs' names with the results above.

The stall
---------

Shape 5 stalls on both sides alike (sc0 shown, sc1 gives the same figures). These lines come
from the first version of the run, which read the queue level, the free miss entries and the
blind budget inside the design::

    - stall in cycle 4122: no response or take for 852 cycles, throttles 11, reads out 32 and 32, the oldest for 2001 cycles
    - sc0 throttle 1, 6 requests queued, budget 4 used, 0 miss entries free, 32 reads out, 32 table rows of sc1 wait here
    - window start in cycle 24098, 20828 cycles after the last response or take; 0 responses and 0 and 0 takes before it
    - sc0 throttle 1, 4 requests queued, budget 2 used, 0 miss entries free, 32 reads out, 32 table rows of sc1 wait here
    - after it: no response, 64 reads out and 2 and 2 requests queued in cycle 48097
    - window start in cycle 48098, 23217 cycles after the last response or take; 0 responses and 0 and 0 takes before it
    - after it: first response in cycle 48480, 0 reads out and 0 and 0 requests queued in cycle 48543
    - drained in cycle 48543, 445 cycles after window start 2
    - sc0: 46548 throttle cycles, 0 protocol errors

The burst starts in cycle 2,086. Both schedulers stop on their throttles with nine requests queued,
and both throttles stay high from cycle 2,114 without a single low cycle, so no table row is ever
opened. Each taken request's victims take two or three new miss entries, whose reads wait in the
other channel, and the victim two rows up reaches T and queues the next request in its reserved
entry. The queue therefore stays above its low mark while the entries run out. From cycle 2,245
fewer than four entries are free and the head is held. The hold timer offers four blind requests on
each side, 256 cycles apart, and the budgets are spent in cycle 3,262 with six requests still
queued. Fifteen requests were taken on each side, eleven of them normally. From then on each tracker
holds all 32 miss entries for reads that need an activate in the other channel, its head is held for
want of entries, and its throttle forbids the activates that the other tracker's reads need.

The first window start renews the budgets. Four blind requests drain four of the six requests, but
two stay queued behind entries that still wait, so the stall lasts through the whole second window.
The second window start drains the last two, the throttles fall, the table rows are opened and the
last read returns 445 cycles after that start. Counter 6 shows 46,548 throttle cycles on each
subchannel. No protocol error was raised, and the event counters agree with the model at the end.

In shape 4 the stall forms in the same way with four requests queued, and the first window start
ends it: the last read returns 965 cycles after that start.

The aggressor count and the number of steps were also varied on shape 5. With 6, 8 or 12
aggressors and 4, 8 or 12 steps it stalls every time, with six requests queued when the budgets are
spent. With 5 aggressors and 8 or 12 steps the queue peaks at five, the budget is not touched, and
the run fails on a read that waited 2,001 cycles, but it drains without a window start (80 more
responses, last in cycle 5,175). With 5 aggressors and 4 steps it passes after spending the
budgets, and with 3 or 4 aggressors the throttles never rise during the burst and it passes.

Why the model's trace alone does not stall
------------------------------------------

In the model one ordinary miss and one victim take both entries. The budget of two is spent by one
blind request and one release after two takes, with the third request still queued. At full scale
a victim must take the last of 32 entries, so with every victim a miss eight requests must be taken
normally before the head is held. A prompt scheduler never leaves victims for 256 cycles, so no
release comes, and B = 4 blind requests need four more requests behind the held head. The stall
needs 13 requests, while the low mark of R + V - 1 = 6 free entries stops the scheduler with at most
eight or nine queued (shapes 2 and 3). The queue depth and the budget break the trace. Eight
ordinary misses just ahead of the burst (shape 3) did not change the outcome.

The stall needs victims that queue requests again, one for each request taken, and rows at T - 1
two apart along a bank give that. With a far side that answers on its own the same traffic passes,
so the stall comes from the loop between the two channels and not from the queue alone, unlike
``victim_cascade``. When requests are taken at once the queue level drops below the low mark at
every offer and the throttle falls for one cycle. A scheduler that spends that cycle on a waiting
table access keeps both trackers moving (shape 4a). One that spends it on the next victim, as the
cross-channel model's scheduler does, stalls (shape 4). When the port holds requests until both
schedulers have stopped, the throttles never fall, and the reading of the rule makes no difference
(shape 5).

Take delay
----------

Shape 5 stalls because the port holds requests while both schedulers stop, so the rule must bound the
time from an offer to its take. Each shape was run with ``+stall_take_delay=D``, with table accesses
ahead of victims. Cells give the longest read in cycles for a pass, and "stall" for a run that
stalled until a window start (the first or the second in every case). The aggressors have eight
steps unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 10 26

   * - Aggressors
     - D = 0
     - D = 1
     - D = 2
     - D = 3
     - larger D
   * - 5 (shape 4a)
     - 207
     - 566
     - 159
     - 153
     - pass at 4, 6, 16, 64 and 256
   * - 6
     - 207
     - 566
     - 487
     - stall
     - stall at 4 and 6
   * - 8
     - 215
     - 566
     - 487
     - stall
     - stall at 4 and 6
   * - 12 (shape 5)
     - 215
     - 566
     - 617
     - stall
     - stall at 4, 8, 16, 32, 64, 110, 128, 200, 255, 256 and 300
   * - 6, 8 and 10, 12 steps
     - 207 to 221
     - 566 to 1,000
     - 1,450
     - not run
     -
   * - 12, 12 steps
     - 221
     - stall
     - 1,450
     - not run
     -
   * - 6, 8 and 10, 16 steps
     - 207 to 249
     - 566 to 964
     - stall
     - not run
     -
   * - 12, 16 steps
     - 249
     - stall
     - stall
     - not run
     -

On the shapes of the task the largest delay that passes is two cycles. Longer chains fail at two
cycles and at one, and the results are not monotonic in D (12 aggressors with 12 steps pass at two
and stall at one). No delay above zero passed every shape, so the rule asks for takes at once. At
D = 0 the traffic also passed with 5, 6, 8, 10, 12 and 16 aggressors and 8 to 23 steps, and with eight
misses ahead of the burst.

The hold timer and the far side's 110 cycles do not set the figure, since the stall already appears
at one to three cycles. A trace of the first offers of shape 5 shows what does. The throttle falls at
an offer only while the queue is below its low mark, and each late take lets the scheduler send
more aggressors before the throttle first rises, each of which queues a request. At D = 0, 2 and 3
the first offers found two, three and four requests queued behind the offered one. With three the
throttle fell for one cycle two cycles after each offer, and the table row went out in the next
cycle. With four it never fell again. The failures at one and two cycles with longer chains were
observed and not traced.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Before
     - After
   * - ``table_stall``
     - port held, stall to the second window start, listed miss
     - takes at once, passes: 108 requests per side, longest read 215 cycles, no blind request,
       1,282 throttle cycles
   * - ``table_stall_held``
     - (the same run)
     - passes: drained 445 cycles after the second window start, 46,548 throttle cycles per
       subchannel, no protocol error, counters agree

Each new check was seen to fail once:

* ``table_stall +stall_victims_first`` (takes at once, victims ahead of a waiting table access)
  stalls to the first window start and fails on a read that waited 2,001 cycles,
* ``table_stall +stall_take_delay=1`` fails on the take check (``sc0 took a request 1 cycles after
  its offer, bound 0``), and ``+stall_take_delay=3`` fails on it and stalls,
* ``table_stall_held +stall_starts=1`` fails with ``drained after window start 2, limit 1``,
* ``table_stall_held +stall_bad_activate`` issues one ordinary activate under the throttle during
  the stall and fails with ``sc0 raised 1 protocol errors``.

In the simulator ``table_stall`` takes 1.1 s and ``table_stall_held`` 2.1 s of wall time (one
simulation thread, compile included). ``make bench-sim`` passes every run except ``backpressure``,
which fails in the same way without this change.

Open and unchecked
------------------

* The runs were built and run in the simulator only. Verilator was run as a lint of the bench, with
  no errors, and the bench was not built with it.
* The first version of the run read the queue level, the free miss entries and the budget inside
  the design, and its end-of-drain test used the queue level. The sign-off refuses a bench that
  reaches inside the design (its design check failed on these lines in a whole run at 132488c,
  and the netlist benches did not build), so the run now reads the ports only. It takes the
  queue as empty when the throttle is low and no request is offered, since a held head keeps
  the throttle high and a head that is not held is offered. The report then gives the
  throttles, offers, takes and reads out, as below, and the queue levels, budgets and free
  entries quoted above are no longer printed. Both runs give the same cycles as before
  (``table_stall`` passes, longest read 215 cycles; ``table_stall_held`` drains 445 cycles
  after the second window start, 46,548 throttle cycles per subchannel), and both bad inputs
  still fail::

    - sc0 throttle 1, request offered 0, 15 requests taken, 32 reads out, 32 table rows of sc1 wait here
    - window start in cycle 24098, 20828 cycles after the last response or take; 0 responses and 0 and 0 takes before it
    - sc0 throttle 1, request offered 0, 17 requests taken, 32 reads out, 32 table rows of sc1 wait here
    - after it: no response, 64 reads out and requests queued 1 and 1 in cycle 48097
* The reference model is loose for both subchannels from the burst on, so counts are not checked
  during the stall.
* The traffic uses no random choice and one seed was run.
* The counter check at the end of ``table_stall_held`` is the bench's common one, and it was not
  made to fail here.
* The limit of the second window start holds for the stalls seen, which formed with four to six
  requests queued. Each window start lets B = 4 requests through, so a stall with more than eight
  queued would last longer. None was found, and none was looked for beyond the shapes above.
* The cross-channel model has not been run with the take rule.
