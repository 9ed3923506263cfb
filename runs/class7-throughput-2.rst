Class-7 throughput 2: four attempts at the group loads
====================================================

class7-throughput-1 traced the 6.783 G cells/s of the workload run with the class-7 override to group loads at the start of the measuring window. A lost slot is a partition cycle in which only one port was ready. In every such cycle on seeds 1 to 4 the port that should have been ready was loading a group of class 7, or was held by its command FIFO. This run tried four changes to the patched port scheduler, each aimed at one part of the load. The first three do not reach 6.8 on any seed. The fourth reaches 6.800 on seed 1, the seed of the sign-off run, but it needs about 2,200 more cells in the partition than the ECO's spare cells can hold, so none is taken.

What was run: the testbench (Verilator with ``--assert``, so that the RTL's own assertions were checked) on copies of the ECO's RTL (``make eco-rtl`` at 227baf7) with the attempts applied, all twelve runs of the ECO's list on seeds 1 to 4, and the port scheduler mapped as ``make eco-cells`` maps it. The patches are in ``class7-throughput-2/`` beside this record, each on top of the one before. For the counts below, a copy of the partition printed the state of every port in each cycle in which fewer than two ports were ready (not committed). Attempt 4 and, for comparison, the patched RTL were also taken through the partition flow to global routing (``make part-place`` and ``make part-grt`` in clones of 9a5ca57 with ``rtl/dqs_port_sched.sv`` replaced, at 4 and 3 threads). Attempts 1 to 3 were not synthesized by the flow or placed.

Where the slots go
------------------

A load takes two cycles. In the first the group word is read (``fill_read``), in the second it is written into the class's cache (``aux_fill``), and the port is ready in the third. On the patched RTL a load may not start while a head event arrives, so a third cycle is often added. The table counts lost partition cycles in the window on seed 1, by the state of the port that was not ready.

.. list-table::
   :header-rows: 1

   * - port state
     - patched RTL
     - attempt 1
     - attempt 2
     - attempt 3
     - attempt 4
   * - load read
     - 17
     - 26
     - 26
     - 22
     - 0
   * - load's second cycle
     - 21
     - 19
     - 0
     - 1
     - 0
   * - load held back by an arriving head
     - 19
     - 0
     - 0
     - 0
     - 0
   * - other
     - 2
     - 8
     - 6
     - 1
     - 1
   * - total
     - 59
     - 53
     - 32
     - 24
     - 1

Attempts
--------

- **Attempt 1, loads from the arriving head.** A head event of class 7 that arrives while class 7 is empty, and whose group is not the cached one, starts the load of its group in its arrival cycle when the read port is free. A load for the port's current choice may also start while a head arrives. The port is held in the load's second cycle while that head waits, so a head still takes effect at most one cycle late. This costs 16 cells in each port scheduler.
- **Attempt 2, a one-cycle load.** On top of attempt 1, the choice takes the loaded node from the macro's read data in the load's second cycle, so the port can be ready then. Class 7's cached node is written back when its last group empties and when a correction credits it, so that the load for a cold class 7 writes nothing back. The head that started the load is applied in the load's second cycle, with the load. This costs 395 cells and puts the group macro's read data on the path of the S1 choice (placed with attempt 4 below).
- **Attempt 3, waiting heads and the prefetch.** On top of attempt 2, the load also starts for a head that waits behind an S2, and the prefetch of the pick cycle counts a head that arrives in that cycle for the chosen class. This costs 294 cells compared with the patched RTL (ABC maps the module as a whole, so these counts vary by tens of cells).
- **Attempt 4, a write-through cache for class 7 and loads on speculation.** On top of attempt 3, every change to class 7's cached node is also written to the group macro (in S2, by a head event and by a correction), so class 7's cache never holds a change that memory lacks. A load of class 7 then writes nothing back, and the head that started it is always applied with it in the load's second cycle. A class-7 head that arrives, or waits, while the read port is free starts the load of its group even during an S2 of class 7, and the load is taken only if class 7's group choice after that S2 names the group. This costs 588 cells in a port scheduler.

.. list-table:: Workload run with the override, G cells/s, and lost partition cycles in the window
   :header-rows: 1

   * - RTL
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - port scheduler cells
   * - patched (part-eco-8)
     - 6.783 (59)
     - 6.788 (42)
     - 6.781 (66)
     - 6.780 (68)
     - 5,631
   * - attempt 1
     - 6.784 (53)
     - 6.727 (152)
     - 6.787 (47)
     - 6.787 (47)
     - 5,647
   * - attempt 2
     - 6.791 (32)
     - 6.780 (46)
     - 6.791 (32)
     - 6.789 (38)
     - 6,026
   * - attempt 3
     - 6.793 (24)
     - 6.773 (52)
     - 6.791 (31)
     - 6.792 (29)
     - 5,925
   * - attempt 4
     - 6.800 (1)
     - 6.735 (115)
     - 6.798 (4)
     - 6.800 (1)
     - 6,219

On seeds 5 to 8 attempt 4 gives 6.780, 6.800, 6.800 and 6.800, the patched RTL 6.778, 6.781, 6.783 and 6.782. Every attempt gives the patched RTL's results on the other runs: packet, pause and core_reset miss the byte bound for the debt cause that signoff/pending lists, every other run passes on every seed, the class7 run included, and no assertion fired.

What is left
------------

After attempt 3, 22 of the 24 lost cycles on seed 1 were loads for a head that arrives in the S2 cycle of a class-7 grant and names another group of class 7. The S2 then leaves its group spent or empty, and the choice moves to the new group. Attempt 4 starts that load on speculation and removes these cycles on seeds 1, 4, 6, 7 and 8. What attempt 4 still loses are cycles in which every port of one partition was held (``port_ok`` low), because its command FIFO ran out of word credit: 114 on seed 2, 3 on seed 3 and 37 on seed 5. Attempts 1 to 3 lost 110, 26 and 44 such cycles on seed 2. The queue manager model stalls its execution about 1,150 times in every window, on the patched RTL as well, and the FIFO normally absorbs this. With the changed grant timing a run of stalls was not absorbed. The patched RTL shows no such cycle on seed 2.

The flow's synthesis and placement of attempt 4 against the patched RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - patched RTL
     - attempt 4
   * - partition cells after synthesis
     - 35,307
     - 37,495
   * - worst setup slack at placement (before the tree and repair)
     - -109.9 ps
     - -90.8 ps
   * - total negative slack, failing endpoints
     - -12.4 ns, 706
     - -40.5 ns, 1,328
   * - worst setup slack and total after the tree (flow's repair in)
     - -113.6 ps, -13.4 ns
     - -104.8 ps, -29.3 ns
   * - worst setup slack and total after global routing (flow's repair in), overflow
     - -27.1 ps, -1.7 ns, 0
     - -44.1 ps, -8.0 ns, 0
   * - worst slack to the register files' read addresses, by port (placement)
     - -3.9, 89.8, 94.4, 116.1 ps
     - 76.0, 80.6, 26.0, 24.2 ps
   * - worst slack to the class state flops, by port (placement)
     - -40.5, 15.4, 3.0, 7.5 ps
     - -60.1, 6.1, -11.3, -90.8 ps

.. code-block:: text

   Startpoint: g_port[3].u_port/u_queue_ram/u_macro
   Endpoint: g_port[3].u_port/classes[494]$_DFF_P_
                                   -90.84   slack (VIOLATED)

The worst paths of attempt 4 run from the queue macro's read data through S2 to class 7's state flops, and every read address keeps a positive slack (24.2 ps at worst). Placement figures vary from run to run: the frozen RTL's own placement in the release run on this machine (release-3, 8 threads) read -94.5 ps and -38.8 ns, its global route -0.25 ps, and its repair stage brings it to +0.13 ps (part-repair-9). After global routing attempt 4 misses by 17 ps more than the patched RTL, with almost five times its total. Its detailed route and repair were not run.

The figure reads 6.800 only with at most one lost cycle in the window (24,000 slots). Attempts 1 to 3 shorten the loads but do not remove them. Attempt 4 meets the goal on the seed of the sign-off run, but it misses setup by 44.1 ps after global routing, 17 ps more than the patched RTL, and it adds about 2,200 cells to the partition, while about 50 spare gates and 8 spare flops are left near each port's class logic (part-eco-4 used 111 of the 312 spare gates). Taking it needs an ECO that places new cells in the routed partition's free sites, which the ECO stage does not do. The ECO stays as part-eco-8 built it, and the goal stays listed in signoff/pending with these attempts.
