Visibility 1: acting on every status event at a fixed time
==========================================================

The bench's byte gaps (bench-1) come from the variable time between a status event at the pins and the first choice that can use it. We tried a partition that acts on every event a fixed 4 cycles after the pins: head events set their active bits in the cycle they reach the port, waiting events are in the bypass compare as the youngest entries, and a correction reads in its arrival cycle (or the next one, if the port is in S1) so that its credit reaches every S2 from the second cycle on. The model then took events 8 cycles and pauses 6 cycles before each command at the pins, which is exact while the command FIFO is bypassed.

.. list-table::
   :header-rows: 1

   * - 
     - design as built
     - fixed event time
   * - runs passing (seed 1)
     - 6 of 11
     - 8 of 11
   * - workload byte gap, seeds 1 to 4
     - up to 2,304 bytes
     - 0
   * - packet, pause, order (seed 1)
     - 2,048, 4,193, 2,368 bytes
     - 1,536, 2,560, 2,304 bytes
   * - throughput (workload)
     - 6.800 G cells/s
     - 6.800 G cells/s
   * - partition cells (Yosys with ABC, no placement)
     - 31,835
     - 38,048
   * - flops
     - 6,027
     - 6,251
   * - S2 path, macro to class flops (no placement)
     - 1,402 ps
     - 1,414 ps

Three runs still failed, and their cause is outside the partition. A grant cancelled for debt leaves no trace at the pins, so the model cannot place its own cancel in the same cycle when the port was also held back for another reason (packet, pause). In the order run the QM withholds word credit, commands wait in the FIFO for a time that the pins do not show, and the model decides up to about 170 cycles after the design. With taps inside the design all 11 runs passed, but the sign-off rules forbid a bench that reaches inside the design.

The change costs about 6,200 cells (the 16-entry compares of the event buffer) and 12 ps on the S2 path. It was not taken into the design in this pass. The next attempt must also make the choice time visible at the pins, for example by bounding the FIFO wait in the runs that judge fairness, and shrink the compares.
