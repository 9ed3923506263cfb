Class-7 throughput 2: three attempts at the group loads
=====================================================

class7-throughput-1 traced the 6.783 G cells/s of the workload run with the class-7 override to group loads at the start of the measuring window. A lost slot is a partition cycle in which only one port was ready. In every such cycle on seeds 1 to 4 the port that should have been ready was loading a group of class 7, or was held by its command FIFO. This run tried three changes to the patched port scheduler, each aimed at one part of the load. None reaches 6.8 on any seed, and none is taken.

What was run: the testbench (Verilator with ``--assert``, so that the RTL's own assertions were checked) on copies of the ECO's RTL (``make eco-rtl`` at 227baf7) with the attempts applied, all twelve runs of the ECO's list on seeds 1 to 4, and the port scheduler mapped as ``make eco-cells`` maps it. The patches are in ``class7-throughput-2/`` beside this record, each on top of the one before. For the counts below, a copy of the partition printed the state of every port in each cycle in which fewer than two ports were ready (not committed). No attempt was synthesized by the flow or placed.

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
   * - load read
     - 17
     - 26
     - 26
     - 22
   * - load's second cycle
     - 21
     - 19
     - 0
     - 1
   * - load held back by an arriving head
     - 19
     - 0
     - 0
     - 0
   * - other
     - 2
     - 8
     - 6
     - 1
   * - total
     - 59
     - 53
     - 32
     - 24

Attempts
--------

- **Attempt 1, loads from the arriving head.** A head event of class 7 that arrives while class 7 is empty, and whose group is not the cached one, starts the load of its group in its arrival cycle when the read port is free. A load for the port's current choice may also start while a head arrives. The port is held in the load's second cycle while that head waits, so a head still takes effect at most one cycle late. This costs 16 cells in each port scheduler.
- **Attempt 2, a one-cycle load.** On top of attempt 1, the choice takes the loaded node from the macro's read data in the load's second cycle, so the port can be ready then. Class 7's cached node is written back when its last group empties and when a correction credits it, so that the load for a cold class 7 writes nothing back. The head that started the load is applied in the load's second cycle, with the load. This costs 395 cells and puts the group macro's read data on the path of the S1 choice, which was not timed.
- **Attempt 3, waiting heads and the prefetch.** On top of attempt 2, the load also starts for a head that waits behind an S2, and the prefetch of the pick cycle counts a head that arrives in that cycle for the chosen class. This costs 294 cells compared with the patched RTL (ABC maps the module as a whole, so these counts vary by tens of cells).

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

Every attempt gives the patched RTL's results on the other runs: packet, pause and core_reset miss the byte bound for the debt cause that signoff/pending lists, every other run passes on every seed, the class7 run included, and no assertion fired.

What is left
------------

After attempt 3, 22 of the 24 lost cycles on seed 1 are loads for a head that arrives in the S2 cycle of a class-7 grant and names another group of class 7. The S2 then leaves its group spent or empty, and the choice moves to the new group. The load cannot start before that S2 has decided whether its own group stays. On seed 2 the attempts lose 110, 26 and 44 cycles in which every port of one partition was held (``port_ok`` low), because its command FIFO ran out of word credit. The queue manager model stalls its execution about 1,150 times in every window, on the patched RTL as well, and the FIFO normally absorbs this. With the changed grant timing a run of stalls was not absorbed. The patched RTL shows no such cycle on seed 2.

The goal needs no lost cycle in the window (8 grants a cycle give exactly 6.800). The attempts shorten the loads but cannot remove them, and attempts 2 and 3 need 300 to 400 more cells in each port scheduler. Near each port's class logic about 50 spare gates and 8 spare flops are left (part-eco-4 used 111 of the 312 spare gates). The ECO stays as part-eco-8 built it, and the goal stays listed in signoff/pending with these three attempts.
