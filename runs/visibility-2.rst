Visibility 2: events before grants
==================================

The bench's byte gaps come from the variable time between a status event at the pins and the first choice that uses it (bench-1, visibility-1). Visibility-1 closed the gap with bypass compares on every buffered event, at about 6,200 cells. This pass fixes the event time by giving events priority over grants instead, and needs no compares.

A head event now enters a one-entry buffer and is applied in the next cycle. When a grant's S2 has that cycle, the event is applied one cycle later, and the S1 choice reads its active bits from the buffer in the meantime. Group loads and node reads do not start while a head event arrives or waits. A correction reads the nodes in the cycle it arrives if the port is not ready then, else in the next, and the port is held back from the lane pick in that cycle. Every event then takes effect for exactly the grants picked from the cycle after it leaves ``dqs_evt_in``, so the model's ``EVENT_LAG`` went from 5 to 4. Since each event leaves the buffer within two cycles and the QM sends a port at most one event in two cycles, the 16-entry buffer and its mark were replaced by one entry.

We first held the port back in the arrival cycle of every head event. That passed workload but cost throughput (5.553 G cells/s), so the hold was dropped. A second version applied the event behind an S2 but let the choice see it only from the following cycle (lag 5). It needed a fix in S2 for events applied during S1, and still held port 6 back 97 times in 3,000 cycles of the workload run (6.374 G cells/s). The final version lets the choice read the buffer at once.

The workload run then failed on seed 3 only::

    BENCH FAIL cycle 3796: queue 0x48b served 1088 bytes, the model 2624 (bound 1280)

Partition 1's command FIFO had run short of word credit once and then kept a backlog of one word for the rest of the run, since its input never paused (4,779 of its 6,169 words went through the FIFO storage). Each of those commands reached the pins 2 cycles late, which the model cannot see. This is the order run's fault in small. The top now sets ``port_ok`` only while the partition's FIFO is empty and its word credit exceeds 5, which covers the six words that a pick cannot see, so every word takes the bypass. With this change the order run passed and sent 4,203 words in its 3,000 cycles, against 4,189 before.

.. list-table::
   :header-rows: 1

   * - 
     - design as built
     - events first, lag 5
     - events first, lag 4
     - one-entry buffer
     - FIFO kept empty
   * - runs passing (seed 1)
     - 6 of 11
     - 7 of 11
     - 7 of 11
     - 7 of 11
     - 8 of 11
   * - workload byte gap, seeds 1 to 4
     - 2,304 bytes (seed 1)
     - 0 (seed 1)
     - 0, 0, 1,536, 0
     - 0, 0, 1,536, 0
     - 0, 0, 0, 0
   * - packet, order, pause, core_reset (seed 1)
     - 2,048, 2,048, 4,193, 2,048 bytes
     - 2,048, 2,112, 4,096, 1,792 bytes
     - 3,072, 2,112, 4,160, 1,600 bytes
     - 3,072, 2,112, 4,160, 1,600 bytes
     - 3,072, 0, 4,160, 2,048 bytes
   * - throughput (workload, seed 1)
     - 6.800 G cells/s
     - 6.374 G cells/s
     - 6.799 G cells/s
     - 6.799 G cells/s
     - 6.799 G cells/s (6.787 to 6.799 on seeds 1 to 4)
   * - status event to command (latency run)
     - 11 cycles
     - 11 cycles
     - 10 cycles
     - 10 cycles
     - 10 cycles
   * - partition cells (Yosys with ABC, no placement)
     - 32,155
     - 31,789
     - 32,219
     - 28,926
     - 28,496
   * - flops
     - 6,027
     - 6,059
     - 6,023
     - 4,895
     - 4,895

The cell counts come from ``synth -flatten`` and ABC on the RVT SS libraries, without placement or scan. ABC moves the total by about 1.5% from run to run, so only the one-entry buffer's saving of about 3,300 cells and 1,128 flops is a real change. The passing runs (workload, latency, fairness, events, order, axi_reset, registers, drr) also passed with no byte gap on seeds 2 to 4. All 11 runs were repeated on seed 1 with Verilator's ``--assert``, and neither the buffer's assertion nor the port's fixed-time assertion fired. The first form of the S1 view elaborated to ``$bwmux`` cells that Icarus cannot read, so ``make xprop`` failed until the view was rewritten with shifts. It then passed with its self-test.

The S1 view costs time on the choice path. Timed on the synthesized netlist without placement (OpenROAD ``repair_design``, ideal clock, SS), the path from flops to a macro read address took 1,445 ps, against 1,343 ps for the same RTL without the view and 1,320 ps as built. Decoding the event as it enters the buffer (80 more flops) brought it to 1,414 ps, which is within ABC's spread, so it was not kept. The partition signed off with 2.5 ps of negative setup slack (part-signoff-1), so this path needs a placed run before the change can be taken.

Three runs still fail, each on a port in packet mode, where a node can still be in debt after its quantum:

.. list-table::
   :header-rows: 1

   * - run
     - largest byte gap, seeds 1 to 4 (bound 1,280)
   * - packet
     - 3,072, 2,048, 2,560, 3,072 bytes
   * - pause
     - 4,160, 4,096, 4,160, 5,632 bytes
   * - core_reset
     - 2,048, 2,048, 2,048, 1,792 bytes

The design finds a debt in S2 and leaves the slot empty, while the model finds it inside its next grant and picks again at once. The two agree only if nothing that the choice depends on changes in between. In the packet run, port 1's picks of about cycles 2160 and 2162 found queues 0x100 and 0x101 in debt. Class 0 was the only active class then, so the first of these picks started a new class round and gave class 0 its quantum. Class 1 became visible at about 2166, and the next grant (2169) went to class 1 in both. The model never started that round, though, so its class 0 stayed spent while the design's was eligible with 316 bytes, and the design served class 0 a round early. The pause run shows the same with a group round, and one of its grants came after four debts in a row in the model.

We did not find a cheap rule that closes this. Skipping a debt node in S1 would need its debt known before the queue node is read. For queues that means a debt flag per queue, kept current at every charge, correction and profile write (the group word's spare bits 45:38 could hold eight). A visit to a debt node also adds quanta to the other owed nodes on its path, and the model can visit several debt nodes before one grant, so one grant would need several queue-node writes against the port's one write slot. When every candidate is in debt, the design still needs cycles without a grant. The debt runs stay open.

Not checked here: the Murphi port model, which still describes the 3-entry buffer and the earlier event timing, placement and timing of the changed partition, and the idle-lane rule in core_reset, which judged 65 lane decisions after the FIFO change against 619 before, for a reason we did not look into. The interface specification does not yet say that the QM must grant a partition at least 6 words of credit.

Placement and decision
----------------------

The FIFO rule leaves the command FIFO's storage unused and stops every pick while a partition's word credit is 5 or less, so it was dropped. Without it, 7 of the 11 runs pass on seed 1 (workload at 6.799 G cells/s with no byte gap, latency 10 cycles), and packet, order, pause and core_reset fail with gaps of 3,072, 2,112, 4,160 and 1,600 bytes. We placed that RTL with the partition's flow unchanged (run visibility-2-place: ``make part-place``, 4 threads, in a checkout of its own):

.. list-table::
   :header-rows: 1

   * - detailed placement, SS
     - design as built (part-place-4)
     - events first, one-entry buffer
   * - setup WNS
     - -25.4 ps
     - -46.3 ps
   * - setup TNS
     - -0.87 ns
     - -10.2 ns
   * - standard cells, taps included
     - 38,897
     - 36,052
   * - utilization (cells and macros over the core)
     - 55.4%
     - 54.8%

The S1 view adds about 21 ps to the worst path and twelve times the total negative slack at placement. The design as built reached -2.5 ps at sign-off from -25.4 ps here, so this version would start its repair 21 ps further out, on a path that the flow could close by only 23 ps before. It would also cost a new partition and top pass. The change was therefore not taken into the frozen RTL.

This was the third attempt at the byte bound, after a shift of the model's lag (bench-1) and bypass compares on every buffered event (visibility-1). The bound stays open, with the cause in signoff/pending. The best figure of the three is 8 of 11 runs passing (this record, with the FIFO rule). None of the three is part of the frozen RTL.
