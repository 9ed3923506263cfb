Debt 1: passing over nodes in debt in the choice
================================================

In packet mode a node can still be in debt after its quantum. The design found that debt in S2, cancelled the grant and chose again two cycles later, while the model finds it inside its grant and chooses again at once (visibility-2). When an event arrived in between, the design had started a round, or given a quantum, that the model never did.

The choice now does what the model's loop does. Every class, group and queue node carries a ``debt`` flag (the queues' in bits 45:38 of the group word), and S1 passes over the eligible nodes in debt at each level in the same cycle. The passed nodes are made spent in S2 and get their quanta afterwards, one read and write-back a cycle, with the port held back until they are done. Where every candidate of a level is in debt, the port measures a plan without changing any node and uses it only if the grant's S1 view equals the measured one. The specification's Debt section gives the rules.

A first version applied the passes of such a level before the grant instead of planning it. It kept 7 of 11 runs passing, and the packet run's gap fell from 3,072 to 1,536 bytes. The remaining misses all had an arrival or a credit between those passes and the grant, for example in packet, seed 1::

    BENCH FAIL cycle 1360: queue 0x029 served 16384 bytes, the model 14848 (bound 1280)

Here class 1 was passed early, a correction of 36 bytes then left its deficit at -988, and the model granted class 1 without a round, where the design had started one. With plans, packet passes with no byte gap on all four seeds.

Pause
-----

With the debt fixed, the pause run still missed on seeds 1 to 4. In a copy of the bench we varied the model's pause lag: at ``pause_before(5)`` instead of 8 the pause run passed with no gap on seeds 1 to 3. The partition applied a pause in the cycle after its input register, three cycles before the model does. The interface specification lets a pause act from the fourth cycle after the top samples it, and the model applies it exactly then, as it does a status event. The partition now holds the pause in four registers instead of one, and pause passes on all four seeds with the unchanged bench. The pause check of the bench (11 cycles) did not fire.

Results
-------

``bash tests/run_bench.sh`` and the same build with ``+seed=2`` to ``+seed=4``, before (5e22b69) and after this change:

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - runs passing, seeds 1 to 4
     - 7, 7, 6, 7
     - 9, 9, 8, 9
   * - packet, largest byte gap (bound 1,280)
     - 3,072, 2,048, 2,560, 3,072
     - 0, 0, 0, 0
   * - pause
     - 4,160, 4,096, 4,160, 5,632
     - 0, 0, 0, 0
   * - core_reset
     - 1,600, 1,792, 1,600, 1,536
     - 2,048, 1,792, 1,536, 1,600
   * - order
     - 2,112, 2,304, 2,368, 2,560
     - 2,112, 2,304, 2,368, 2,560
   * - workload, seed 3
     - 1,536
     - 1,536
   * - workload throughput, seeds 1 to 4
     - 6.799, 6.799, 6.798, 6.799 G cells/s
     - 6.799, 6.799, 6.798, 6.799 G cells/s
   * - packet run, grants per cycle and port (seed 1)
     - 0.424 to 0.438
     - 0.289 to 0.341
   * - status event to command (latency)
     - 10 cycles
     - 10 cycles
   * - partition cells, flops (Yosys, ABC, RVT SS)
     - 23,667, 4,899
     - 38,839, 6,619
   * - one port scheduler, cells, flops
     - 5,109, 992
     - 8,794, 1,398
   * - flops to queue macro read address (unbuffered)
     - 2,600 ps
     - 3,031 ps
   * - worst path to a register or clock-gate latch (unbuffered)
     - 3,166 ps
     - 3,533 ps

The 44 runs were repeated with Verilator's ``--assert``, and no assertion fired. ``make xprop`` passes. The cells come from ``read_slang``, ``synth -flatten`` and ``abc`` on the RVT SS libraries with the macros as black boxes. That count gives 23,667 for the RTL that visibility-2 counted at 28,926, so only the two columns of this table compare. The path delays come from OpenSTA on those netlists with an ideal clock and no buffering, so they too compare only with each other.

What remains
------------

- order and core_reset miss the bound, and workload on seed 3, as before. These runs build a backlog in the command FIFO, so the model decides when a command reaches the pins, long after the design did. In core_reset, seed 1, a command of partition 0 reached the pins about 360 cycles after its grant. That is the cause visibility-2 found for order, and it is outside the choice.
- A port in debt is held back for its passes, its plan's measure and the quanta of a taken plan. The packet run's ports fell from 0.431 to 0.316 grants per cycle on average, below the 0.46 of a port's line rate. On port 0 of that run (seed 1), the port was ready but for its debt work in 2,569 cycles and held back in 1,294 of them: 675 for measures, 282 for the quanta of taken plans, 162 before a plan could start, 97 in a correction's S2, 48 for passes and 30 in a pass's S2. A measure that stops once a node cannot beat the best one, ends the plan at the first node that needs one round and reads the next node while one ends raised the average from 0.289 to 0.316. Taking a node's quanta as one product instead of one a cycle, and finding a node's count of quanta by division, would win more. Neither is done.
- The partition has 6,619 flops, more than its 8 scan chains of 800 hold, and 64% more cells. The plans are 165 flops a port and the measure 60.
- The longer S1 and clock-gate enable paths have not been placed or repaired. The partition already misses setup at sign-off with the frozen RTL (part-signoff-2), so this change needs a placed run before it can be taken.
- A quantum register or a profile written while its node is owed leaves that node's flag unchanged until its next charge, credit or pass. S2 still cancels such a grant. No bench run writes them mid-traffic, and no cancel occurred in the runs that we traced.
- The Murphi port model has no debt flags, passes or plans, and the architecture change has not been through the design review.

Decision
--------

The change was not taken into the RTL. It passes packet and pause, but it costs 64% more cells and 1,720 more flops (more than the 8 scan chains of 800 hold), lowers a port in packet mode below its line rate, and lengthens both the choice path and the clock-gate enable paths of a partition that already misses setup. Since it was written, the command FIFO was changed so that the model can follow each command's pick cycle from the pins (fifo-1, bench-2), which closes order and workload on seeds 1 to 4. On that RTL, packet, pause and core_reset still miss the bound for the debt cause, and they stay listed in the pending list with this attempt. The next attempt should take a node's owed quanta as one product instead of one a cycle, and find the choice of a level whose candidates are all in debt without holding the port, before it is placed.
