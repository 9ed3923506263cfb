Class-7 throughput 1: the workload figure with the override on
============================================================

The workload run gives 6.783 G cells/s on the patched RTL with the class-7 override on, against the goal of 6.8 (part-eco-4, top-eco-1). The frozen RTL gives 6.800. This run traced where the slots are lost. Nothing in the design, the testbench or the model was changed.

What was run: the testbench on the frozen RTL and on the patched copy (Verilator, two threads), ``+test=workload`` with and without ``+class7_override``, seeds 1 to 6. For the trace, a copy of the testbench outside the repository printed each port's state every cycle and took the start of the measuring window as an argument. It changes nothing that the design or the model sees, and its figures with the normal window equal the unchanged bench's. The other bench runs were not run again.

Cause
-----

The window opens 1,000 cycles after the backlog starts. At the start the queue manager model reports the queues' heads in queue order, one head a port every two cycles, so class 7's queues are reported last. Class 7 then turns nonempty and empty again many times (59 times in cycles 1,000 to 2,000). Each time it turns nonempty, the override makes it the port's choice in the next cycle, and when its group is not the one that the port holds, the port loads it, which takes 2 cycles (Class-7 override in the specification). The frozen design has the same loads at its start, 175 lost slots in cycles 750 to 1,750, but they end before its window opens.

On seed 1 with the override on, 60 slots are lost in the window (cycles 1,614 to 4,614). 59 of them fall in cycles 1,615 to 1,946, and the last is one load at cycle 3,349. Every one of the 37 loads behind them is a class-7 group load: 21 right after a head event made class 7 nonempty while the port held an older group, 16 after an event brought back a group that had just been replaced. In every lost partition cycle exactly one port was ready, and it was picked, so no lane idled while a second eligible port existed. The reference model grants the same queues as the design in the same order.

.. code-block:: text

   1611 ... hit 0 cc 7 cg 1 cache 2
   1612 fill 1
   1613 auxfill 1
   1613 design 0xdea model 0xdea
   1619 design 0xded model 0xded

Window against figure
---------------------

.. list-table::
   :header-rows: 1

   * - window opens after
     - patched, seeds 1 to 4 (G cells/s)
     - frozen, seeds 1 to 4
   * - 1,000 cycles (the bench)
     - 6.783, 6.788, 6.781, 6.780
     - 6.800, 6.800, 6.799, 6.800
   * - 1,500 cycles
     - 6.799, 6.800, 6.800, 6.800
     - 6.800 each
   * - 3,000 cycles
     - 6.800 each
     - 6.800 each

In steady state the patched design grants 8 cells a cycle. The miss is the start of the run, where the override keeps choosing class 7 as its queues appear one by one. The first kind of load follows from the rule itself, since class 7 must win from the cycle after its event and a load cannot start in the event's cycle. The second kind would need a change to the group cache that both designs share, and removing it alone would leave about 6.79.

The measurement stays as the specification states it, so the goal stays missed and is listed in signoff/pending with this cause.
