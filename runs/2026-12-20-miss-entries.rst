Miss entries from the first synthesis
=====================================

The size target is about 52,000 placed cells, with MISS_ENTRIES to be set between 8 and 32 from
the first synthesis. Synthesis and global placement were run at 16 entries (the planned value) and
at 32, on the same floorplan settings, RTL as of commit ae311bf.

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - Synthesized cells
     - Registers
     - Placed cells (no taps)
     - Taps and end caps
     - Placed mc_clk WNS
   * - 16
     - 24,738
     - 6,893
     - 26,849
     - 4,452
     - +59 ps
   * - 32
     - 30,210
     - 8,365
     - 32,663
     - 5,432
     - -99 ps

The placed design still lacks the clock tree, hold repair and the repairs after routing. The
estimate of that growth at 32 entries is as follows.

.. list-table::
   :header-rows: 1

   * - Source
     - Basis
     - Cells
   * - Hold buffers at macro inputs
     - 1,604 data and control pins, three to five buffers each for about 50 ps
     - 4,800 to 8,000
   * - Hold buffers on scan shift paths
     - about one buffer per four flops, as seen on other ASAP7 blocks
     - about 2,100
   * - Clock tree
     - about one buffer per twenty sinks
     - about 450
   * - Repair after the tree and routing
     - 3% to 5% of the logic
     - 1,000 to 1,600

That gives about 41,000 to 45,000 placed cells at 32 entries, or 47,000 to 50,000 with taps, and
about 35,000 to 39,000 at 16 entries. Thirty-two entries come nearest the 52,000 of the target, so
MISS_ENTRIES is 32. The throughput figure, which holds from 16 entries up, is unaffected, and the
sustainable miss rate doubles. The die was resized at the same time so that the synthesized cells,
taps and macros fill 52% of the core again (256.0 x 129.0 um).

The one placed path that misses at 32 entries, from the split flag of the group pipeline to the
throttle flop, and the GCT forwarding path behind it are being shortened in the RTL. The figures
at 32 entries come from the run made after the die was resized.
