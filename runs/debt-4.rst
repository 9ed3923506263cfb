Debt 4: pass counters and masks in the choice
=============================================

In packet mode a choice that is still in debt after its quantum is cancelled in S2 and its lane left empty, while the ideal scheduler passes over the node and chooses again within the grant. With every port backlogged in packet mode the block grants 7.133 cells per cycle with six-cell frames and 6.056 with 36-cell frames (bench-4), and packet, pause, core_reset and drr fail. Since every port of a busy partition is needed in every second cycle, a pass must cost no port cycle, so this attempt moves the passes into the grant's own choice.

Design
------

The attempt's first version (on 9ffb3d7, before loads-1) keeps each node's debt as a count of the passes that it owes, beside its deficit:

- Classes hold their pass counts in flops, and each class holds the counts of its four groups. A queue node holds a 3-bit count of owed quanta (its passes and its refill) beside its deficit, and the group word holds one debt bit for each of its queues in bits that were free.
- Each level's round robin in S1 masks its children in debt, so a choice never lands on a node that the ideal scheduler would pass over. The children passed over between the pointer and the choice lose one pass in S2, as do the children in debt still unpassed when a new round starts.
- When every child at a level still owes passes, the choice is the first from the pointer, or the winner that S2 found for the previous guess, and S2 checks it. A lone active queue that owes passes makes all its rounds in the grant.
- The reference model passes a node in debt without visiting its children, and only the passed node receives its quantum (the model's grant loop is changed in the patch).

What was run: the testbench on a clone of 9ffb3d7 with the patch applied, both lists, seed 1, and ``make part-place`` at 4 threads in the same clone. Seeds 2 to 4 were not run on this version.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - 9ffb3d7
     - with the patch
   * - packet, grants per cycle (six-cell and 36-cell frames)
     - 7.133 and 6.056, byte gap 9,216
     - 8.000 and 7.992 (32 of 32,000 slots idle), byte bound met; fails on the idle slots
   * - pause, drr
     - fail (byte gap 4,096; 119 idle lanes)
     - pass
   * - core_reset
     - fails, byte gap 1,536
     - fails, byte gap 1,536 (queue 0xa0f, cycle 1158)
   * - runs passing (main list, ECO list)
     - 7 of 12, 7 of 12
     - 9 of 12, 9 of 12 (events fails for the group loads, which loads-1 mends)
   * - partition cell area after synthesis
     - 5,946 um2
     - 7,649 um2 (+29%)
   * - partition after detailed placement
     - -94.5 ps, -38.8 ns
     - -229.5 ps, -364 ns

The worst placed path starts at a class's pass count and runs through the masked class and group choices, the queue choice and the queue macro's read address to the bypass compares of the write-back, 1,183 ps long. The masks and the counts sit on the S1 path that was already the longest, and the one-step resolution of a lone child adds a second adder chain to S2.

The attempt is not taken: the patch meets the rule in most runs, but its timing at placement is more than twice the frozen RTL's and far beyond what the flow's repair closed before, and its area needs a larger outline. The 36-cell frames still lose 32 slots (a queue owes more quanta than its 3-bit count holds, or every child at a level is in debt), and core_reset still misses the byte bound. A next attempt should take the masks out of S1, for example with debt bits that are registered beside the active bits and a count that S2 updates for the next choice.

A later version of the attempt, kept as ``debt-4/debt-4-final.patch`` (it applies on 9ffb3d7), was measured in its own copy only, on the bench lists before bench-4's phases: 4-bit pass counts for classes and groups, a 3-bit count of owed quanta in the queue node with 16-bit deficits everywhere, early passes of cached queues in spare read slots, and a void when a guess at the winner of a level that is all in debt was wrong. It gave 8.000 and 7.998 grants per cycle with 1,500-byte and 9 KB frames, packet and pause passed on seeds 1 to 4, core_reset failed on seed 2 of the main list and seeds 1, 2 and 4 of the ECO's, the partition synthesized to 51,696 cells against 35,882 (5,974 flops against 4,998), and it placed at -229.5 ps and -364.5 ns. It is not taken for the same reason. The first version's patch was not kept, and the figures of the table rest on its logs alone.

Its core_reset misses were traced to the testbench, not the design: a ``PORT_MODE`` write counts from the pick five cycles before its response, whose command reaches the pins one cycle before the response, and the bench's model takes the new mode only when it sees the response, so it misses the lock of that command (port 0, response in cycle 1025 on the ECO list's seed 1). A copy of the bench that took the model's mode one pick earlier passed core_reset on all four seeds of both lists. That copy was not committed, and this weakness of the bench stays listed here until it is mended.
