act_tracker design review
=========================

The design was reviewed before any design work by reviewers who had only
the requirements and the design description. They worked concrete cases
through it and recomputed its budgets. Each finding below gives the failing
case, its severity, the fix now in the specification, and the bench run,
model or layout run that covers it. Bench runs are named by their
``+test=`` argument. Findings 15 and 16 came after the review. The skewed
bench run found the first, and the second was a limitation stated in an
earlier version of the specification. Findings 17 and 18 came from a later
review of the plan's reset cases at the AHB port, and findings 19 to 21 from
the same review's cases on the throttle. Findings 22 and 23 came from
working out the fix for findings 19 and 21 in the cross-channel model.
Findings C1 to C5 came from the review of that fix before its RTL change,
and the same review left the rule for finding 23. Findings S1 to S4 came
from the review of the plan for the DDR5-7200 grade, a second implementation
of the frozen RTL at 900 MHz. None of them changes the DDR5-6400 grade, and
in release 1.1 each is covered by the documents or by a sign-off step
rather than by a bench run. Functional ECO 1 adds bench runs for S2 and S3.
Findings E1 to E5 came from the review of the plan for that ECO and are
given under `Functional ECO 1`_.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill that reaches ``ROW_THRESHOLD`` takes a mitigation queue entry,
       or its dirty victim takes write-queue space, that the throttle
       reserve holds for activates in flight. With ``trrN_ready`` low and
       exactly R entries free, the last activate in flight reaches the
       threshold, finds no entry, and its request is lost while its count
       returns to 0.
     - critical
     - Fills take a queue entry or write-queue space only while more than R
       are free, and otherwise wait holding their count. R covers one miss
       entry, one queue entry and one write-queue entry for every activate
       in flight.
     - ``+test=backpressure`` (``trrN_ready`` and ``tbl_wr_ready`` held low
       while hits and fills reach the threshold together), message model
   * - 2
     - A miss entry freed when its response returns, before its fill is
       visible, lets an activate to the same row take a second entry and
       read the same stale table count. Two ways then hold one row and one
       count is lost at write-back.
     - critical
     - An entry keeps matching its row until its fill's write is forwarded
       to every younger lookup. The fill adds the pending count in its
       lookup stage, after the last join that can reach it, and a fill that
       finds its own tag merges into that way. The RTL asserts that no row
       is held twice.
     - message model, ``+test=hammer_fill`` (one row hammered across its
       own fill), ``+test=out_of_order``, RTL assertion
   * - 3
     - A table write-back in cycle 5 fell in the read cycle of an activate
       four cycles younger to the same macro, so a single-port macro got two
       accesses in one cycle.
     - major
     - Macros read in one phase of the slot and write in the other. Both
       tables write in the update stage, three cycles after their read, and
       one forwarding register per table and macro serves the next slot.
     - pipeline model, ``+test=spacing`` (same-word and same-set activates
       at spacings 2, 4 and 6), ``+test=hit_latency``
   * - 4
     - With the RCC macro chosen by ``row[0]``, double-sided or stride-2
       traffic puts every activate on one macro. Seven hits and a miss in
       eight activates need 17 accesses in 16 cycles, fills never get a
       slot and the throttle stays high.
     - major
     - The RCC macro is ``s[0] XOR s[1]``, so rows two apart use different
       macros. The specification states the balance condition of the
       throughput figure, at most 8/9 of the activates on one macro. Beyond
       it, the throttle for starved fills bounds the wait (finding 15).
     - ``+test=workload`` (no throttle within the condition),
       ``+test=skewed`` (every activate on one macro, the throttle engages
       and no count is lost)
   * - 5
     - Initialising the 512 table entries of a newly split group, 128
       writes, overloads the shared write channel at a low
       ``GROUP_THRESHOLD`` (256 writes queued per 128 cycles), holds misses
       to that group for 250 to 380 cycles and stalls write-backs, so the
       throttle rises with no misses at all.
     - critical
     - No initialisation. Every table entry carries the window number mod
       64. A fill takes ``GROUP_THRESHOLD`` for an entry of another window
       and the larger of the stored count and ``GROUP_THRESHOLD`` for one of
       this window, so an aliased old entry can only over-count.
     - message model, ``+test=splits`` (many groups split quickly, rows
       fetched again across windows)
   * - 6
     - At a window start a miss entry with a slow response is only marked
       stale, and new-window activates to its row join it. The stale
       response is then dropped with their pending count. An entry that had
       not issued its read waits for ever or fills an old count.
     - critical
     - At a window start every miss entry retires. It matches no row, takes
       no pending count, issues no read, and is freed when its response
       returns, or at once if it has none.
     - message model, ``+test=window_slow`` (window start during slow
       responses), ``+test=out_of_order``
   * - 7
     - ``hresetn`` alone returns the configuration toggle and held words to
       their reset values. The ``mc_clk`` side sees a toggle change and takes
       ``ENABLE`` = 0, so a fabric reset disables tracking. A write in the
       first cycle after the reset is overwritten by the read-back.
     - critical
     - The core takes configuration only while a synchronised
       register-file-valid is high. The register file raises it after
       reading the live configuration back from the core, and AHB
       transfers wait until then.
     - ``+test=h_reset`` (``hresetn`` alone in mid-traffic, and an AHB write
       in the first cycle after it)
   * - 8
     - ``GROUP_THRESHOLD`` of 255 or 0 with a larger ``ROW_THRESHOLD``
       passes the only check, so no group ever splits and no request is
       ever sent. ``WINDOW_CYCLES`` below the clear time keeps the throttle
       high for ever.
     - critical
     - ERROR and no change for ``GROUP_THRESHOLD`` outside 1 to 254,
       ``ROW_THRESHOLD`` not above it, or ``WINDOW_CYCLES`` below 1,024.
     - ``+test=registers`` (values 0, 1, 254, 255, 1,023 and 1,024)
   * - 9
     - A counter read during ``mc_rst_n`` either waits for an acknowledge
       that never comes, with ``hreadyout`` low for the whole reset, or
       completes at once with data never captured, depending on the
       toggles' old values.
     - major
     - The register slave reads a synchronised core-ready. Counter reads
       while it is low end at once with ERROR, and the snapshot handshake
       restarts with equal toggles.
     - ``+test=mc_reset`` (``mc_rst_n`` alone, counter reads during it and
       in the first cycle after it)
   * - 10
     - An ERROR response decided from ``hwdata`` needs 1,000 ps of input
       delay, about 100 ps of compare and 1,000 ps of output delay in one
       2,000 ps ``hclk`` cycle.
     - major
     - Checked writes take one wait state and compare registered data, then
       give OKAY or the two-cycle ERROR.
     - AHB port budgets in sign-off timing, ``+test=registers``
   * - 11
     - The sc1 RCC channel, 17.5 um wide, could not hold 512 read flops and
       the hold buffers of 528 macro inputs. About 8,000 macro hold buffers
       were in neither the area nor the cell estimate.
     - major
     - The GCT pairs moved 12 um west and the RCC channels widened to
       29.5 um. The read registers sit at the channel mouths. Placed growth,
       hold buffers included, is estimated before ``MISS_ENTRIES`` is set.
     - first placement run (congestion map and cell count)
   * - 12
     - With the table in this channel's own DRAM, a throttle raised for lack
       of miss entries also blocks the activates that the table reads need,
       and the channel deadlocks.
     - major
     - The table lies in another channel's DRAM. The integration notes
       require it. The block cannot check this, so no run covers it.
     - integration notes, table placement
   * - 13
     - A window start raises both throttles for the whole clear sequence.
       That is 0.001% of a 32 ms window, and 26% only at the smallest legal
       window of 1,024 cycles.
     - minor
     - None. The cost is negligible at real window lengths, and throughput
       is measured away from window starts.
     - ``+test=workload``
   * - 14
     - A row whose fill is in flight gains its pending activates before it
       is compared with ``ROW_THRESHOLD``, so it can pass the threshold by
       about three or four activates at tRC spacing.
     - minor
     - None in the design. The specification states the margin, and the
       threshold guidance for software subtracts it.
     - ``+test=hammer_fill``
   * - 15
     - A fill may use its cache macro only in a slot whose activate leaves
       it free. One row activated at tRC with hits to rows of the same
       macro in between keeps every slot's macro busy, and with one miss
       entry in use no reserve is reached, so the throttle stays low. The
       fill never gets a slot, later activates join its entry, and the row
       went 60 activates without a request against a bound of 34.
     - critical
     - A pass counter per cache macro raises the throttle once a fill has
       been passed over for W read slots, until that macro has no fill
       waiting. A held fill becomes a candidate again only when both queues
       have room above R, so held fills cannot take every slot of their
       macro in turn. The fill margin and the threshold rule for software
       include the bounded wait.
     - ``+test=skewed`` (phase ``trc_hammer``), ``+test=backpressure``
       (held fills), ``+test=workload`` (no throttle cycles over seeds 1 to
       24), RTL assertion on the wait of every fill
   * - 16
     - After power-up or ``mc_rst_n`` with ``ENABLE`` = 0, activates in the
       first cycles after ``ENABLE`` rose were tracked before the first
       sweep and read the macros' power-up contents. This can send a
       spurious request or write back a meaningless count, and a four-state
       simulation reads unknown values.
     - minor
     - Tracking starts only after a sweep completed since ``ENABLE`` rose.
       Activates before it are ignored, and the throttles hold the
       scheduler until then.
     - ``+test=registers`` and ``+test=mc_reset``, which send activates
       from the ``ENABLE`` write and from the reset release until after the
       throttles fall
   * - 17
     - The reset synchroniser holds the register slave in reset for two
       ``hclk`` edges after ``hresetn`` rises. A transfer sampled at the
       first or second of them, which a master reset by ``hresetn`` can
       present, is ignored with a zero-wait OKAY, so a write made there is
       lost without an error.
     - major
     - The slave's state, kind, word and ``hreadyout`` flops load from the
       bus at the edges of the reset, and two bus samples without reset keep
       a transfer taken at either of the two edges before. A transfer
       sampled from the first edge after ``hresetn`` rises waits with
       ``hreadyout`` low until the register file is valid, then completes
       normally. An idle bus gives known outputs from the third edge of
       reset.
     - ``+test=first_transfer`` (each kind of transfer sampled at the first
       edges after ``hresetn``, with the core in reset and running)
   * - 18
     - After ``hresetn`` the register file raises register-file-valid only
       once the core has answered its read-back, and every AHB transfer waits
       for it. With ``mc_rst_n`` held low, as at power-on until firmware
       releases it, the core never answers. The register file and the core
       wait for each other, firmware's first access hangs the bus, and a
       counter read cannot end at once with ERROR.
     - critical
     - A synchronised core-running flag, low while the ``mc_clk`` domain is
       in reset. When it is low as the ``hclk`` domain leaves reset, or
       falls during the read-back, the register file keeps its reset values,
       raises register-file-valid and serves transfers at once. The core
       fetches the register file's contents, values written meanwhile
       included, when it leaves reset.
     - ``+test=core_in_reset`` (transfers with ``mc_rst_n`` held low after
       ``hresetn``, its later release, and ``mc_rst_n`` pulsed during the
       read-back)
   * - 19
     - Every tracker keeps its table in another channel's DRAM, so the
       tables of the channels form a loop, at least between two trackers.
       A burst of misses in both brings each to its miss-entry reserve and
       both throttles rise. Each one's table reads then wait for activates
       that the other's throttle forbids, no response returns and no entry
       is freed. Finding 12 moved the table out of its own channel but does
       not break this loop.
     - critical
     - Built (throttle change). The throttle depends only on the queue, the
       pass counters and the window start, misses and evictions without
       room fall back to refresh requests, and blind requests are the
       escape. The run passes, with its longest read at 18,680 cycles and
       three window starts. The design before the change hung with both
       throttles high and 30 reads of each side waiting.
     - ``+test=cross_channel`` (each subchannel serves the other's table,
       64 misses each, four activates queued at each scheduler),
       cross-channel model
   * - 20
     - A fill can use its cache macro only in a slot whose activate leaves
       it free. Twenty rows of twenty banks on one cache macro, activated in
       turn at the full rate, leave no such slot, so without a throttle a
       missing row is never compared with ``ROW_THRESHOLD``.
     - critical
     - None beyond finding 15. The run confirms that the pass counters
       bound the wait. With the row's stored count at T - 1 (T = 30), its
       starved fill is requested at a count of 34 against T + M = 37.
     - ``+test=starved_macro`` (20,000 cycles, the scheduler obeying the
       throttle and the protocol-error rule)
   * - 21
     - The scheduler refreshes a request's victims by activating them. If
       those activates obey the throttle, a scheduler that finishes one
       request's victims before it takes the next stops once the mitigation
       queue reaches its reserve, and the queue never drains. If they bypass
       the activate port, they are not counted, although they disturb the
       rows two further out.
     - critical
     - Built (throttle change): victim activates are marked by
       ``actN_victim``, matched against the one taken request, allowed
       under the throttle and counted, with a miss entry and a queue entry
       kept for each victim. The run passes with 24 requests and 96 victim
       activates per subchannel. The design before the change stopped after
       26 requests per subchannel.
     - ``+test=victim_refresh`` (eight aggressors crossing
       ``ROW_THRESHOLD`` together, one request at a time, victim activates
       on the activate port and counted by the model), cross-channel model
   * - 22
     - A refresh request for a victim activate that misses while every miss
       entry waits for the other channel has victims of its own, two rows
       further out, which miss in the same way. The requests walk along the
       bank for as long as the other channel does not answer, and that
       channel may be held by the same walk. The direction's fallback for
       misses therefore cannot serve victim activates.
     - critical
     - Built (throttle change). Ordinary misses leave four entries for victims,
       and a request is offered only while its victims can be counted. When
       the entries wait at the far side, a request may be offered blind at
       most four times per window, and its uncounted or late activates are
       part of the margin of 16.
     - cross-channel model (two trackers, and one tracker with counts)
   * - 23
     - The fix makes progress certain only within a window. A far-side
       scheduler that spends every short fall of the throttle on its own
       activates, or rows pre-charged to ``ROW_THRESHOLD`` - 1 that make
       victims raise requests faster than the queue drains, can use up the
       blind requests and throttle a subchannel until its next window start.
     - major
     - Rule made exact in the interface and the integration notes. In
       every cycle in which the throttle allows an ordinary activate, the
       scheduler issues a waiting table access ahead of every own activate,
       victim activates included, and it takes every offered request at
       once. The cross-channel model stalls when both throttles rise in
       the first burst, with a scheduler that puts victims ahead of a
       waiting table access. The table-first part alone was not enough
       either. The bench stalled at the design's sizes when the port held
       requests through the burst, although table accesses went ahead of
       victims. Rows at T - 1 two apart along a bank make each request's
       victims queue the next request, so the queue stayed above its low
       mark, the throttle never fell and the victims' misses took all 32
       entries. Takes one cycle or more after the offer stalled in the same
       way on some of the shapes tried, so no delay is allowed. With both
       parts the same traffic passes. A scheduler that breaks either part keeps every count, and
       the stall ends at a later window start, the second one in the worst
       case seen (46,548 throttle cycles per subchannel at a window of
       24,000 cycles). The model has not been run with the take rule.
     - ``+test=table_first``, ``+test=table_stall`` (two trackers with
       each other's tables, twelve aggressors per tracker with eight steps
       two rows apart at T - 1, both rules kept), ``+test=table_stall_held``
       (the same traffic with requests held at the port until both
       schedulers stop, which must drain by the second window start),
       cross-channel model (``table_first`` fails and is listed as a miss,
       and the copy without the rule fails on the same stall)
   * - C1
     - A table read that waits on a throttled far side holds its miss
       entry for as long as the far side likes, and every activate of the
       row joins the entry without a compare. The fill margin then has no
       bound.
     - critical
     - A miss entry's pending count is capped at 1 + J = 8. A join that
       would pass it queues a fallback request for the row (one queue
       entry, within R) and the count restarts at 0, so the stale base can
       only over-count. The margin is derived with J whatever the
       latency.
     - ``+test=c1_join_cap``, cross-channel model (one tracker whose far
       side may never answer, and a copy without the cap that must fail)
   * - C2
     - A request held by the second offer condition waits while the
       subchannel is not throttled, because the hold timer runs only with
       the throttle high. No blind offer can come and the queue does not
       drain.
     - major
     - ``queue_low`` is also set while the head is held from an offer for
       any reason (victims owed, too few miss entries, too few queue
       entries), so the timer runs.
     - ``+test=c2_held_head``. The cross-channel model has the rule but
       also passes without it, because it has no time.
   * - C3
     - With a victim activate still before its update stage, the next
       request is offered against four free miss entries, and the two
       requests' victims then need five. The protocol model had hidden this
       by clearing the owed bit and taking the entry in one step.
     - critical
     - The second offer condition, and the count that ordinary misses leave
       free, subtract one for each marked activate in the intake or before
       its update stage.
     - ``+test=c3_victim_flight``, cross-channel model (victim issue and
       update split, and a copy without the count that must fail)
   * - C4
     - Owed victims never clear once tracking is disabled, since marked
       activates are then ignored. The request register never loads again.
     - critical
     - Owed bits and their reservations clear at every window start and
       while tracking is disabled, and a matching marked activate clears
       its bit even when ignored. An owed bit held with the throttle high
       for ``HOLD_LIMIT`` = 256 cycles starts a release, which uses the
       budget B shared with blind offers.
     - ``+test=c4_disable_owed``, cross-channel model (one tracker with
       disable and enable, and a copy without the clearing that must
       fail)
   * - C5
     - With eight queue entries and a throttle at R + V - 1 = 6 free, every
       taken request raises the throttle, because the victims' reservation
       takes the rest.
     - major
     - The mitigation queue holds 8 + V = 12 entries per subchannel. It
       throttles with six requests queued and no victim owed, one more than
       the eight-entry queue as built.
     - ``+test=c5_request_rate``, cross-channel model with one tracker
       (a queue of four at R = V = 1)
   * - S1
     - In the DDR5-7200 grade ``WINDOW_CYCLES`` resets to 25,600,000, which
       is 28.4 ms at 900 MHz. A victim's 32 ms refresh interval can then
       span one whole window and parts of two more, so an aggressor can
       place just under T + M activates (272 at the reset values) in each
       of three windows, about 813, where the threshold rule allows for two
       windows.
     - critical
     - The grade requires ``WINDOW_CYCLES`` = 28,800,000, written before
       ``ENABLE`` is set. The reset value stays.
     - the specification (DDR5-7200 grade), the register table of the
       interface and the integration notes (software). The bench's window
       runs count cycles and need no change.
   * - S2
     - The hold timer's 256 cycles covered a victim's read at 133 cycles and
       the longest fill wait of 116. At 900 MHz the table's 150 ns round
       trip is 135 cycles and the read 148, 264 cycles in all, so a slow but
       normal victim read can expire the timer, load a blind request and
       spend one of the B = 4 actions of the window.
     - major
     - Stated as a limit of the grade with its cost, extra blind refreshes
       and a budget spent sooner in a stall across channels. The timer is
       not changed in release 1.1, because the RTL is frozen and the
       testbench checks 256 cycles. ECO 1 makes the limit a register,
       ``HOLD_CYCLES``, which software sets to 320 in this grade.
     - the specification (DDR5-7200 grade), and the README, which lists it
       as a limit of release 1.1. From ECO 1, ``+test=hold_7200``
       (``mc_clk`` at 1.111 ns, 135 cycles of table latency,
       ``HOLD_CYCLES`` = 320, no blind action on a normal victim read) and
       ``+test=hold_timer`` (the timer acting at 256, 320 and 1,023, and at
       once when a window start lowers the value under a running count)
   * - S3
     - The testbench times the table in cycles, so the workload's 120 cycles
       are 133 ns at 900 MHz, not 150 ns, and the grade's fill-latency goal
       is met by the run at 120 cycles. At 135 cycles a miss entry is held
       for about 148 cycles and 148 / 16 = 9.25 entries are in use on
       average.
     - major
     - The specification derives the margin at 135 cycles, 16 entries
       needed against the 28 that ordinary misses can use. The goal stays
       at the workload's 120 cycles, and the documents say which figure was
       run and which was derived.
     - the specification (DDR5-7200 grade), and the README, which names the
       gap between the run at 120 cycles and the derived 135. From ECO 1,
       ``+test=hold_7200`` runs at 135 cycles of table latency with
       ``mc_clk`` at 1.111 ns and checks that the throttle stays low at one
       miss in eight. The goal is still met by the run at 120 cycles.
   * - S4
     - An RTL change for the grade, made in the RTL that both grades use,
       would move release 1.0's layout, record and sign-off, and could take
       the hit latency from 7 to 8 cycles.
     - major
     - The grade is built from the RTL frozen at release 1.0. An RTL change
       that it needs goes in as a patch in ``eco/``, applied to a copy for
       the grade alone, and every bench run must pass on the patched copy.
       The grade's configuration holds its pins, pin order and outline
       equal to the DDR5-6400 final layout.
     - ``make signoff``, which signs off ``act_tracker`` and
       ``act_tracker_7200`` in one run, and the frozen check of
       ``act_tracker_7200`` (pins, pin order, outline)

The same review raised one minor point. Kept at 500 ps, the scan ports'
functional budget would be 45% of the 1,111 ps period, so the DDR5-7200
grade scales it to 445 ps on chains 0 to 14. Chain 15 is on ``hclk`` and
keeps 500 ps.

Functional ECO 1
----------------

ECO 1 makes the hold timer's limit a register, ``HOLD_CYCLES``, and brings
it into the routed databases of both grades as release 1.2. Findings E1 to
E5 came from the review of its plan, which now carries every fix. The last
column names the bench runs and the sign-off checks that cover each
finding. ``act_tracker_eco1`` and ``act_tracker_7200_eco1`` are the ECO's
configurations of the two grades. Results are not given here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With no floor on the write, 64 is legal. In the DDR5-6400 grade the
       timer then releases a taken request's owed victims about 65 cycles
       after the take, while a scheduler at tRC spacing activates the third
       and fourth victims about 81 and 119 cycles after it. Both are
       protocol errors and are not counted, for each of the first four
       requests of every window. Any value up to 248 lets a victim read of
       normal latency spend the budget, as in finding S2, and a check of
       the floor alone accepts 1,100, which the 10-bit field keeps as 76.
     - major
     - ``HOLD_CYCLES`` takes 256 to 1,023. A write outside that range, one
       with any of bits 31:10 set included, gets the two-cycle ERROR and
       changes nothing. The specification derives the floor, and the
       integration notes name ``HOLD_CYCLES`` where they promise the
       scheduler the timer's cycles.
     - ``+test=hold_register`` (ERROR at 255, at 1,024 and with a high bit
       set, OKAY at 256 and 1,023), ``+test=hold_trc_spacing`` (256 with
       victims at tRC spacing, no protocol error)
   * - E2
     - The patched synthesis puts 40 of the 42 new flops behind the clock
       gates of the register file, the held word, the pending word and the
       applied configuration. Hung on the nearest plain ``mc_clk`` leaf
       instead, an applied-configuration flop copies the pending word in
       every cycle, so a write in mid-window applies at once, and the
       equivalence and crossings checks fail. A new timer bit at 290 ps of
       insertion delay meets the tree's 80 ps skew target but misses the
       sign-off's port-register window of 55.6 ps at 1,111 ps.
     - critical
     - Each new flop goes on the clock net that the patched synthesis gives
       it, on a leaf of that clock gate's subtree. New port registers keep
       to the sign-off's window.
     - the equivalence, crossings and clocks checks of
       ``act_tracker_eco1`` and ``act_tracker_7200_eco1``
   * - E3
     - Copying the fan-in cones of every register behind the changed
       compare brings in the multiplexers and row adders of the request,
       victim and throttle flops, about 640 cells for both subchannels
       against the 381 that 1% of the placed cells allows. It also
       replaces the DDR5-7200 grade's worst repaired path, ``trr1_ready``
       to the throttle at +51.4 ps, with a cone that has not been repaired.
     - major
     - The layout is patched at the point of change, that is the compare,
       the register with its decode and read-back, and the crossing's new
       flops. The ECO's targets are set from a trial of the patch on the
       placed database.
     - the frozen check's figures (cells added, cells moved) and the setup
       slack of both ECO configurations
   * - E4
     - The 22 new ``mc_clk`` flops sit in the north-west. Stitched into the
       nearest chains, they leave chains up to 22 flops apart, where the
       specification allows one flop and the floorplan check tests it.
     - major
     - One or two new flops are appended to each of chains 0 to 14, whose
       scan outputs lie on the north edge beside them, and the ``hclk``
       flops join chain 15. The chain report is written again for the
       ECO'd netlist.
     - the scan shift simulation of all 16 chains on the ECO'd netlists,
       and the floorplan check
   * - E5
     - Spare cells at about 1% of the block, about 300, leave under a
       hundred cells of the 1% allowance for a patch that needs 42 flops,
       about 80 gates and its hold buffers. A spare flop either sits on no
       chain, which fails the scan check, or is not a scan flop, which
       breaks full scan.
     - major
     - Spare cells are gates only, counted apart from the patch with a
       target of their own.
     - the frozen check's figures (spare cells counted apart), and the scan
       check

The same review raised two minor points. Release 1.1's timer compares for
equality. Kept with a register, that compare would make a value lowered at a
window start under a running count act only after the 10-bit count had
wrapped, about 740 cycles late, so the timer now acts at or above the value.
Fillers removed to make room for new cells count as removed start cells in
the frozen check, so they are listed under its exceptions with the added
cells.

Functional ECO 2
----------------

ECO 2 holds a fill at ``ROW_THRESHOLD`` that finds no room instead of
deferring its request, and orders the fills from a fill pointer. Its plan
was reviewed after the first layouts of the mend, by a reviewer who had only
the requirements and the specification, and findings G1 to G5 came from
that review. G3 changed the RTL of the ECO. The others changed the
specification's wording or derivations.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The hold timer starts at the take, and the floor of ``HOLD_CYCLES``
       counts only a victim's read and the longest fill wait. With the
       fourth victim at about T + 119 missing while F is 4, its entry would
       free only after T + 257, so the victim round and the read seem to
       add.
     - minor
     - No change of figures. The victims' own misses take at most V
       entries, so the second offer condition holds again once the entries
       of the ordinary misses are free. The last of those misses had its
       update stage at most 3 cycles after the take, and its fill waits at
       most 76 cycles within the episode, well inside the 122 that the
       floor counts. The specification now gives this argument.
     - ``+test=hold_trc_spacing`` holds a victim round at tRC spacing with
       a read of nominal latency under 256. No run builds the worst case
       of the argument.
   * - G2
     - The room rule of a fill names an activate that hits or misses in
       the same update stage. Read as leaving out a join at the cap, which
       also queues a request, a fill and such a join could take the entry
       of the fourth victim's request.
     - minor
     - Wording. The RTL counts every activate that misses the RCC, a join
       included, and the specification and the interface now say so.
     - none; the RTL's term (``act_busy`` of the row cache) was read, and
       no run targets a fill beside a join at the cap
   * - G3
     - A fill that went beside an activate on the other macro, while that
       macro's candidate was nearer, left the pointer where it was. A held
       fill becomes a candidate again with two write-queue entries free,
       so with the queue at its low mark it went beside such activates and
       was held again, passing a waiting fill of its macro once for each
       such slot. The interface's promise that each other fill passes at
       most once did not hold.
     - major
     - Only the candidate nearer to the pointer goes, in a slot whose
       activate leaves its macro free, and every fill moves the pointer past
       itself. ``fill_wait_bounded`` leaves out the slots of victim
       activates on either macro, which can now hold the slot's fill.
     - ``+test=fill_retry`` and ``+test=fill_order`` with the in-turn check
       of the project's RTL bench, which catches the old rule (fault patch
       ``fill_beside``)
   * - G4
     - The known limitation of a held victim fill names only a fill at the
       threshold. A victim's fill below it whose dirty way finds the write
       queue full, with no room for the request that replaces the
       write-back, is held the same way and can hold the head.
     - minor
     - The limitation is stated for both cases.
     - none; no run shows either case
   * - G5
     - The specification did not say from which cycle's candidates and
       pointer the registered nearer choice is made.
     - minor
     - Wording. It is the slot's own, compared in the cycle before, and the
       RTL asserts that they match (``nearer_current``).
     - every bench run, through the assertion

Room for fills under a settled throttle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 2's hold rule let fills held for queue room keep the miss entries that
the head's offer needs, while the queue could gain room only from that
offer. The mend gave a fill room once the throttle has settled, down to
V - 1 entries beyond the reservation and the activates in flight, and let
that room end a hold. It was reviewed after its first layouts by a reviewer
who had only the requirements, the specification, the interface and the
patched RTL. H1 changed the RTL of the mend, the others the wording. The
rules have changed since (see the specification, Fills and Offering a
request): the settled room now goes down to the reservation and the
activates in flight, the head is offered without a reservation under the
settled throttle, and a held fill is ready again only with the room that it
lacked. The fixes below say where that changed them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Four fills at ``ROW_THRESHOLD``, two on each macro, each evicting a
       dirty way with the write queue full because the far side holds
       ``tbl_wr_ready`` low. The room of the settled throttle ended their
       holds in every cycle, so each went, was held again and was ready
       again, and the pass counters reached W and kept the throttle high
       for as long as the write port stalled. The retries that two spare
       queue entries allow do the same with more room, as before the mend.
     - major
     - The settled room ends a hold only while the write queue has a free
       entry. The retries with a spare queue entry stayed at first, listed
       as a known limitation. They are gone now: a fill that waits for the
       write port is ready again only with two free write-queue entries and
       queue room to spare.
     - ``+test=write_stall``
   * - H2
     - The interface gave the cycle after the settled room as the one in
       which the fill tries again. The hold ends at the end of that cycle,
       so the fill is ready from the next and a candidate from the one
       after.
     - minor
     - Wording, in the interface and the specification.
     - ``+test=held_room`` follows the held fills in the reference model
   * - H3
     - The residual stall was stated as fewer than V - 1 free queue
       entries. It comes at V - 1 and fewer, since the settled room needs
       V.
     - minor
     - Wording. The figure of 38 requests at 32 entries was right for
       those rules. The state now takes about ``MISS_ENTRIES`` + 9
       requests at once.
     - none
   * - H4
     - The specification named only victims that reach the threshold as a
       source of requests under a throttle. Fills whose dirty victim way
       finds the write queue full raise replacement requests too.
     - minor
     - Both are named.
     - none
