Bench 4: the idle-lane rule in packet mode, and a run for each fault
====================================================================

The checker had stopped judging the idle-lane rule in every partition in which a port had been in packet mode since the core became ready, and it did not count a port locked mid-packet as eligible. No run judged the rule in packet mode, and the loss in that mode was not listed. The checker now judges every partition again. A port locked mid-packet counts as eligible while its egress credit is at the ample mark and its shaper is off, whatever the pause of its class, and a node in debt does not make a port ineligible, since the ideal scheduler passes over it within the grant. The other conditions of eligibility stay as they were (no command to the port in the previous cycle, no status event to it for 32 cycles, egress credit steady for 16 cycles, a reported cell in a class unpaused for 20 cycles).

Each fault found in simulation got a test from its own input, judged by the bench from the pins:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - input and check
   * - a choice in debt leaves its lane empty
     - ``packet`` (added phases)
     - every port backlogged in packet mode with six-cell frames and then 36-cell frames, reset quanta, 4,000 cycles after 1,000; no slot may go unused, since every port is busy. With every quantum at 255 the same input used every slot on seeds 1 to 4. A phase with 150 random queues and packets of 1 to 24 cells from a fresh core reset is judged by the byte bound. Figures: grants per cycle, slowest port, idle lanes per 1,000 cycles.
   * - port_ok reserves three grants
     - ``egress`` (new)
     - ports with 1, 2 or 3 egress places must pass every cell within 2,000 cycles; ports 0 to 7 shaped at ``SHAPE_RATE`` = 25571 with depths 0, 1, 2, 3, 4, 6, 8 and 16 must each reach 0.3902 cells per cycle within 0.002 over 4,000 cycles (a backlogged bucket's level, under 4 cells, and the picks under way at each end of the window)
   * - group loads leave lanes idle
     - ``events`` (added phases)
     - 640 random queues over all classes and groups, and one partition with one queue in each group of classes 0 to 6, packets of 1 to 8 cells, 6,000 cycles; no slot may go unused. Class 7 stays with the override (the ECO's list) and moves to class 6 without it. The same number of queues packed into group 0 gives 8.000 with and without the override.
   * - a transfer caught by a core reset answered OKAY
     - ``axi_reset`` (added phase)
     - a read of QTABLE[5], a write to it, a write to the read-only ID and a read of STATUS, after one and after two reads of ID, with ``qs_ready`` falling 1 to 12 ``aclk`` edges after the one that took the transfer; a response that rises by the first cycle with ``qs_ready`` low must be the transfer's own, any other SLVERR with zero data
   * - raw arst_n in the slave's acceptance
     - none
     - a cycle simulation gives the flag and the gate's latch the same value of the pin, so only a force inside ``dqs_axi`` would show the fault, which the bench may not do and which gatesim could not repeat. The sign-off command's crossing check judges it: with the waiver gone it fails on a netlist in which the pin reaches a register, and it runs on the routed top, which has not been rebuilt.

The sign-off command takes at most twelve bench runs, so only ``egress`` is a new run (main lists only, since the ECO's list already holds twelve), and the other tests are phases of runs that are on both lists.

What was run: ``bash tests/run_bench.sh`` and ``DESIGN=designs/dqs_top_eco.json bash tests/run_bench.sh`` after ``make eco-rtl``, on the RTL before the top's mends (84cb234) and after them (4388321, the main list also at 5e0f912 with these files), seed 1, and seeds 2 to 4 for the verdicts.

.. list-table:: Seed 1 (the verdicts are the same on seeds 2 to 4)
   :header-rows: 1

   * - run
     - RTL of 84cb234
     - RTL of 4388321, both lists
   * - packet
     - fails: 7.133 and 6.056 grants per cycle (slowest port 0.443 and 0.376), byte gap 9,216
     - the same; 458.5 idle lanes per 1,000 cycles (449.3 with the override)
   * - events
     - fails: 7.993 and 1.998 grants per cycle (43 of 48,000 and 10 of 12,000 slots idle); with the override 7.842 (slowest port 0.472) and 1.997
     - the same
   * - egress
     - fails: 96 cells never commanded; depths 0 to 3 give 0.2308 and depth 4 0.2220 cells per cycle
     - passes, 0.3902 at every depth
   * - axi_reset
     - fails: the read of QTABLE[5] after one read of ID answered OKAY with 0x44515301, ``qs_ready`` falling 2 edges after the taking edge
     - passes
   * - drr
     - fails: 119 lanes idle beside an eligible port (partition 2 from cycle 2043, port 9 in packet mode)
     - the same
   * - pause
     - fails on the byte bound; 1.3 idle lanes per 1,000 cycles
     - fails on the byte bound (largest gap 4,096); 0.0 idle lanes per 1,000 cycles (3.3, 0.0 and 7.6 on seeds 2 to 4)
   * - all runs
     - 5 of 12 pass (main), 6 of 12 (ECO)
     - 7 of 12 pass on both lists

drr passed before the restored check and fails with it, for the debt cause, as probes of the design's cancel signal showed before every idle lane flagged in drr, pause, packet and core_reset. The twelve runs take 15 to 17 s together, and a build about 80 s.

Weaknesses of these tests, which stay as they are:

- The idle-lane rule does not judge a port that got a status event in the last 32 cycles, so in heavy traffic only the slot counts of packet and events judge it, and the pause run, whose egress is slower than the grant rate, is judged in few cycles.
- The queue sets of events come from the seed, and CI runs seed 1 alone, so a partial mend of the group loads could pass seed 1 and lose slots on another.
- The ports with 1 to 3 places only have to pass their cells within 2,000 cycles, so a very slow service would pass, and a shaper that loses fewer than 8 cells in 4,000 cycles passes.
- axi_reset tries one transfer at a time, so a read waiting behind a write at the reset is not tried.
