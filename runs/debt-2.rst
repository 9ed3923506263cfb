Debt 2: passes made at the model's time
=======================================

packet, pause and core_reset missed the byte bound on main (a3703d5) for the debt cause that visibility-2 and debt-1 describe. We first measured where each miss starts, then moved the passes that the cases seen there need into the grant itself, so that they happen when the model makes them.

Where the misses start
----------------------

In a copy of the RTL and the bench (diagnostics only, not committed) each port printed every S2 with its choice, the levels in debt and the new rounds, and the model printed every attempt of its grant loop. For each port we compared the design's cancelled choices and real grant with the model's attempts for that grant, took the first grant at which they part, and traced every failing comparison back to it. Where a cancelled choice came first, we listed what reached the model between that choice and the real grant.

.. list-table:: Failing comparisons on main, seeds 1 to 4 together, by the grant where the port first parts from the model
   :header-rows: 1

   * - run
     - first difference
     - what arrived in between
     - misses (first differences)
   * - packet (388)
     - debt of the class
     - a correction, sometimes with a head event
     - 190 (13)
   * - 
     - queue, group or class choice
     - a head event
     - 102 (4)
   * - 
     - a grant without debt, after an earlier silent difference
     - 
     - 96 (3)
   * - pause (1,936)
     - group choice
     - a head event
     - 927 (10)
   * - 
     - queue choice
     - a head event
     - 389 (4)
   * - 
     - class choice
     - a correction and a pause change
     - 239 (2)
   * - 
     - a grant without debt, or the debt of a group or queue
     - 
     - 381 (5)
   * - core_reset (1,094)
     - a grant without debt, after the core reset
     - 
     - 918 (19)
   * - 
     - class or group choice
     - a head event
     - 176 (7)

No one level accounts for the misses. In packet, the class that a cancelled choice found in debt (for example -1,033 bytes against a quantum of 1,024 in port 1, seed 1, cycle 437) was no longer in debt two cycles later, because the correction of the packet that had just ended arrived in between. In pause, a head event made another group or queue eligible while a lone node in debt was being passed one quantum per slot, so the model never visited the node that the design had already passed. In core_reset, 918 of the 1,094 misses start after the core reset at grants that involve no debt at all (see What remains). An exact pass at the class level alone is therefore not enough.

Design
------

A pass that the port makes in a cancelled slot happens earlier than the model's, so the port now makes every pass that it can within the grant, from state that it holds in flops or in the word that S2 reads. The specification's section Debt gives the rules. In short:

- Class passes in S1. Each class has ``debt``, ``deep`` and ``pending`` flags in flops, found whenever its deficit is written. The class round robin takes the first class of its pool that is not in debt, through a mask on its input, and the classes in debt ahead of it are passed in the grant's S2. When every class of the pool is in debt, the choice is the first waiting class of the new round. A passed class gets its quantum at its next charge or credit.
- Alone nodes in S2. A node in debt that the model would come back to after a new round, and that two quanta clear, takes both in the grant, at any level.
- Queue passes in S2. When the queue after the one in debt is the other queue of its macro word, S2 grants that queue, and one write-back entry writes both halves. When both queues of a word are in debt and alone in their group, S2 grants the one that the new round reaches first.
- A pass whose conditions fail in S2 voids the slot without changing a node, and the next choice passes no class. Every other debt cancels the grant as before.

We built this in steps and ran packet, pause and core_reset on seeds 1 to 4 after each:

.. list-table:: Largest byte gap after each step (bound 1,280)
   :header-rows: 1

   * - step
     - packet
     - pause
   * - main
     - 2,048, 1,536, 1,536, 2,048
     - 4,096, 4,160, 4,160, 4,096
   * - one class passed before a clear one, alone nodes with two quanta
     - 2,048, 2,048, 2,048, 1,536
     - 4,160, 4,096, 1,536, 4,096
   * - the same, with up to four quanta for a node that is the only active one at its level
     - 2,048, 2,048, 2,048, 1,536
     - 4,096, 4,096, 4,096, 4,096
   * - every class in debt ahead of the choice passed, queue passes to the other half of the word
     - 1,536 on all four
     - 4,096, 4,342, 2,048, 4,096
   * - every class of the pool in debt
     - 1,536, 1,536, 0, 0
     - 4,096, 4,096, 5,632, 4,096
   * - both queues of the word in debt (this change)
     - 0 on all four
     - 4,330, 4,096, 4,096, 5,632

The four-quanta step cost 240 cells a port and changed no verdict, so it was dropped. The first class pass chose between two round-robin results after they were made. The mask that replaced it acts on the round robin's input, but in the unbuffered count below the path to the queue macro's read address grew by 432 ps with the first form, by 241 ps with the mask alone and by 348 ps in the final netlist, so ABC's structure moves that figure as much as the logic does.

Results
-------

``bash tests/run_bench.sh`` and the same build with ``+seed=2`` to ``+seed=4``, on main and on this change (313cb26):

.. list-table::
   :header-rows: 1

   * - 
     - main
     - debt-2
   * - runs passing, seeds 1 to 4
     - 8, 8, 8, 8
     - 9, 9, 9, 9
   * - packet, largest byte gap (failed checks)
     - 2,048 (109), 1,536 (10), 1,536 (36), 2,048 (233)
     - 0, 0, 0, 0 (pass)
   * - pause
     - 4,096 (526), 4,160 (987), 4,160 (227), 4,096 (196)
     - 4,330 (660), 4,096 (486), 4,096 (308), 5,632 (560)
   * - core_reset
     - 1,600 (278), 1,536 (292), 2,304 (287), 1,536 (237)
     - 1,536 (153), 1,792 (312), 1,536 (284), 2,048 (338)
   * - workload throughput, seeds 1 to 4
     - 6.800, 6.800, 6.799, 6.800 G cells/s
     - 6.800, 6.800, 6.799, 6.800 G cells/s
   * - status event to command (latency)
     - 10 cycles
     - 10 cycles
   * - packet run, grants per cycle and port, mean (range), seeds 1 to 4
     - 0.431 (0.420 to 0.439), 0.432, 0.432, 0.430
     - 0.455 (0.447 to 0.462), 0.456, 0.456, 0.455
   * - packet run, seed 1, slots without a command after a pick
     - 1,488
     - 801 (226 of them voided)
   * - partition cells, flops (Yosys, ABC, RVT SS)
     - 26,131, 5,002
     - 35,534, 5,530
   * - one port scheduler, cells, flops
     - 5,696, 1,012
     - 8,025, 1,144
   * - flops to the queue macro's read address (unbuffered)
     - 1,709 ps
     - 2,057 ps
   * - flops to the group macro's read address (unbuffered)
     - 1,697 ps
     - 2,006 ps
   * - worst path to a register (unbuffered)
     - 2,722 ps
     - 3,560 ps

The cells come from ``read_slang``, ``synth -flatten`` and ``abc`` on the RVT SS libraries with the macros as black boxes (``chformal -remove`` for the port scheduler alone, so that its netlist can be timed). The path delays come from OpenSTA on the port scheduler's netlist with the macros' Liberty views, an ideal clock and no buffering or sizing, so they compare only with each other. The same two builds also ran seeds 5 to 8, which no step of the work used. packet passes on all four with this change and misses by 2,560, 2,048, 2,048 and 2,560 bytes on main, every other run keeps its verdict, and pause and core_reset fail on both. The 44 runs of this change were repeated with Verilator's ``--assert``. No assertion fired, and every run kept its verdict and its count of failed checks. ``make xprop`` passes.

What remains
------------

- The change misses two of its limits. The partition has 36% more cells, against at most 15%. Of the 2,329 cells that one port scheduler gains, switching off the class passes with their flags saves 783, the alone-node settles 269, and the queue passes in S2 171 (their write-back fields stay in that count). Without the class passes the four port schedulers would still add 6,184 cells, 24% of the partition. The path from the flops to the queue macro's read address is 348 ps longer in the unbuffered count. The flops (5,530) stay below 5,800. The worst path to a register grows by 838 ps. S2 now chooses between the two halves of the word before the charges, which lengthens the paths from the macro to the class and cache flops, but we did not trace the worst one. Neither path has been placed or repaired.
- pause still misses. Its 4,000-byte and 16,384-byte packets leave nodes that need up to 4 and 16 quanta, often at two or three levels at once, and in the model 51% of its grants with debt on seeds 1 to 4 take three or more attempts. Those cases still cancel, and they part from the model whenever a head event or a credit arrives before the real grant. Settling them needs each node's count of quanta at every level and more than one node write a grant, which we did not find within the limits.
- core_reset still misses, for a cause outside the debt. After the core reset the bench writes PORT_MODE while traffic runs, and the model's mode changes at the start of the write for partition 2 and after its response for partition 0, while the design's changes when the write reaches the partition. The design also locks on a packet that is part-way when packet mode comes on, at its next cell, where the model locks only on a first cell (port 11, seed 1, cycle 1,037). With the model's mode taken from the design's port register in a copy of the bench, core_reset still failed with 127, 219, 184 and 135 failed checks. The first remaining difference that we traced (port 11, seed 1) is the second one, and we did not trace the others.
- A quantum register written while its node is owed leaves that node's flags stale until its next charge or credit. S2 checks the debt of the chosen nodes from their deficits and cancels, but a passed class is trusted to its flag. No bench run writes a quantum register in traffic.
- The passed class's own queue is assumed clear of debt, since its flag is not held anywhere the choice can read it.
- The class-7 ECO's patch no longer applies to this RTL (``make eco-rtl`` reports 2 of 5 hunks failed), since the patch and this change both rewrite the class choice and the class-level update. The ECO's bench was not run.
- The Murphi port model has no passes, voids or two-half writes, and the architecture change has not been through the design review.

Decision
--------

The change makes packet pass on all four seeds with no byte gap and raises a port's grant rate in packet mode, but it misses the cell and path limits, and pause and core_reset still miss the bound. It is not taken into the RTL.
