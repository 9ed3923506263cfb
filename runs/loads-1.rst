Loads 1: group loads that cost no ready cycle
=============================================

With queues spread over the groups of a class, a port's choice often needed a group that was not cached, and the port was not ready until the load had read the group and installed it. With every port busy each such cycle left a lane idle. The events run of bench-4 measured 7.993 grants per cycle with 640 random queues and 1.998 in one partition with one queue a group, and 7.842 with the class-7 override, which makes class 7 the choice whenever it waits.

Where the cycles went
---------------------

A copy of the port scheduler counted, for every lost port-cycle in the measuring window, what the port was waiting for (copy not committed). With the override and 640 random queues, 1,149 to 1,695 cycles were lost on each of four queue sets. Almost all (823 to 1,616 a set) were loads for a class-7 head that arrived while the port was in a grant's S2. The read port was free in that cycle, but a load could not start while a head arrived, so it waited one cycle and then took two more. 14 to 79 a set came from heads that arrived while the port was already waiting, and at most 3 had no head behind them. Without the override (class 7 moved to class 6) 25 to 33 cycles a set were lost, and 10 to 27 in the one-partition case, of the same kind.

Change
------

- The cache writes through. Every change to a cached group (every S2, the cancelled node on a cancel, every head event and every correction) is also written to the group macro, so a load never has to write back the node that it replaces and can be dropped when it is not wanted. The load's own write-back entry, the choice of the copy that gets a correction's credit and the cache term of the node read are gone.
- A head that arrives, or waits behind an S2, while the read port is free loads its own group. The head is applied together with that load, so every event keeps its time.
- In a load's second cycle the S1 choice takes the node straight from the group macro's bypassed read data, so the port can be picked in that cycle. The load is installed only if its class, unless locked, still chooses that group after an S2 beside it.
- An assertion checks that a head due in a load's second cycle is the head that started the load. A false copy of it fired in a check build.

The arrival loads and the one-cycle loads only work together. With arrival loads alone the override case fell to 6.92 grants per cycle, and with one-cycle loads alone nothing changed. A prefetch that also counted a head arriving in the S1 cycle changed no figure and was left out. ``eco/class7.patch`` needed only new hunk line numbers.

What was run: the testbench (both lists, seeds 1 to 4 with ``--assert`` and seeds 5 to 12 without), throwaway harnesses for the inputs above on four random queue sets each, ``make xprop`` and ``make eco-xprop``, ``make eco-cells``, and ``make part-synth part-place`` at 4 threads on the frozen and the new RTL. The main and ECO lists of bench-4 were run again on 9ffb3d7 with this change (seed 1). Nothing was run past placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - harness, override, 640 random queues (four sets)
     - 7.735 to 7.862 grants per cycle, slowest port 0.447 to 0.468
     - 8.000, every port 0.500
   * - harness, class 7 moved to class 6
     - 7.9947 to 7.9958
     - 8.000
   * - harness, one partition, one queue a group
     - 1.9953 to 1.9982
     - 2.000
   * - bench events, seed 1 (spread, groups)
     - 7.993 and 1.998; 7.842 and 1.997 with the override
     - 8.000 and 2.000 on both lists (passes)
   * - workload with the override, seeds 1 to 4
     - 6.783, 6.788, 6.781, 6.780 G cells/s
     - 6.800 on seeds 1 to 12
   * - bench latency
     - 10 cycles
     - 8 cycles (the head starts its own group's load)
   * - bench runs passing, seed 1
     - 7 of 12 on both lists
     - 8 of 12 on both lists (packet, pause, core_reset and drr fail for the debt cause)
   * - cells of one port scheduler (``make eco-cells``), frozen and ECO copy
     - 5,689 and 5,631
     - 5,606 and 5,637, flops unchanged (1,012 and 993)
   * - partition after detailed placement
     - -94.5 ps, -38.8 ns
     - -44.8 ps, -2.47 ns, placement area 12,301 um2 against 12,116

The worst placed path moved from S2 into S1 (the pause register, the class choice, the queue macro's read address and the bypass compares), -44.8 ps in port 0. The new path from the group macro's read data to the queue read address keeps +192 to +258 ps. A variant that took the loaded node into each class ahead of the class multiplexer placed at -104.6 ps with about 460 more cells a port and was dropped.

Weaknesses:

- In packet mode the prefetch is off under a lock, so after each locked packet's last cell the next choice can wait one cycle for a load. Without debt, packet mode reached 6.97 to 7.01 grants per cycle in the harness (6.93 to 6.95 before). Turning the prefetch on under the lock gave 8.000 there but failed the class7 run on all four seeds, where class 7's heads reached a saturated port only after a 12-cell lock had ended, so it was not taken.
- On the main list's workload run, seeds 5 and 6 read 6.790 and 6.798 (6.799 and 6.800 before), all of it with ``port_ok`` low while the command FIFO lacked word credit, none of it a load.
- A head that makes its class the choice while its port is ready but not picked can still cost one cycle. The runs did not show it.
- The group macro is now written on every grant and every head event, and power was not measured.
- The partition's RTL changed, so the partition, the class-7 ECO on its database and the top need a new layout run, which has not been made. The Murphi port model does not cover the write-through cache or the loads started by heads.
