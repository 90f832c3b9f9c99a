Starved fills and the first mutant run
======================================

The bench's skewed run (commit 6071c60) failed against the RTL of commit c667f4f. A row kept at
tRC spacing (38 cycles) over traffic whose every other activate used the same RCC macro took 60
activates without a refresh request, against a bound of 34 (ROW_THRESHOLD 30 plus a margin of 4)::

    ERROR cycle 8822: refresh request for sc0 bank 40 row 0x0a08: 60 activates went without a request (bound T + margin = 34)

Diagnosis. A fill may use an RCC macro only in a slot whose activate leaves that macro free. With
only one miss outstanding the entries never ran short, so the throttle stayed low, and the fill
waited as long as the same-macro traffic lasted. Every later activate of the row joined the entry,
so no count was lost, but the request came late without limit. The review had expected the entries
to fill and the throttle to rise, which holds only with many misses.

Fix (commit 5eae06a). A counter for each RCC macro counts the read slots in which a fill of that
macro was ready and passed over. At 24 the throttle rises and stays up until every waiting fill of
that macro has issued. A limit of 16 was tried first and raised the throttle for 3 cycles in the
workload run, whose random macro choice let a counter reach 17 across back-to-back fills. At 24 the
workload keeps throttle_cycles at 0 over seeds 1 to 24. Held fills now retry only when both queues
have room, which ended a lockout of the other fills of a macro seen in the backpressure run. The
fill margin grows to 7 in the worst case. In the same change, tracking begins only when the sweep
after ENABLE rises has finished, so that no activate reads unswept SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - c667f4f
     - 5eae06a
   * - Bench runs passing
     - 11 of 12
     - 12 of 12
   * - Longest fill wait in the skewed run (read slots)
     - 2,125
     - 27
   * - Longest fill wait in the workload run (read slots)
     - 13
     - 13
   * - Workload throttle cycles
     - 0
     - 0
   * - Placed mc_clk WNS / TNS
     - +64.0 / 0 ps
     - +89.2 / 0 ps
   * - Placed cells
     - 33,513
     - 33,353

First mutant run
----------------

With every run passing, the sign-off's mutant check ran for the first time (``signoff run
--only mutants``, 284 s). The unmutated baseline had first failed on a flattened netlist in which
Verilator misread an indexed part-select of the GCT lane update; the lane update was rewritten as a
compare per byte (commit ea47671), proven equal, and the baseline then passed. Result: control
logic passed (3 survivors of 20), and all modules reached 80% (24 of 30 caught, 2 proved
equivalent) against a bar of 85%. The six survivors of the general draw lie in the test_mode reset
bypass, the test pin of one miss entry's clock gate, high count bits of ways 1 and 7 as read back
from the RCC macros, held-fill retry above entry 7, and the response lane of odd entries. Each needs
a better test (table contents with distinct counts per row and lane, high thresholds, a run with
test_mode high); until then the item stands in ``signoff/pending``.

Second mutant run
-----------------

The bench then gained the protocol models' counterexample sequences and stimulus aimed at the
survivors (a reset in test mode, distinct stored counts per lane and per response, counts near
1,023 in every way of a set, held fills above entry 7). At commit 5005578 ``signoff run --only
design,bench,mutants`` passed design and bench and both mutant bars: 27 of 30 in the general draw
(90%) and 17 of 20 in control logic. Survivors that still lack a test: the test pin of the clock
gate of miss entry 11's fetched-entry register held high, count bit 7 of way 7 written to RCC macro
1 of sc1 stuck at 0, count bit 6 of way 1 read from the same macro stuck at 0, the read-cycle
condition of a fill's stage flag, the configuration fetch request after mc reset, and the
completion term of a held fill.
