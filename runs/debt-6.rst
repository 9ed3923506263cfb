Debt 6: where debt-5's cells go, and holds in place of the S2 checks
====================================================================

debt-5 keeps each node's debt beside its active and spent bits and the leave sets in flops, and it met the standard rule in both packet phases, but it grew the partition by 45% and placed at -288.7 ps. This attempt first measures where those cells go and then takes debt-5's design, rule and node formats as they are and changes the parts that the measurement and the bench point at. The version is not taken. Its patch is kept as ``debt-6/debt-6.patch``, which applies on ca3ac2e with its doc/ hunks.

Where debt-5's cells go
-----------------------

We mapped one port scheduler with its write-back and event buffer as ``make eco-cells`` does (Yosys, ABC on the LVT cells at TT), on main and on main with debt-5's patch, and then with one part of debt-5 at a time taken out (tied to a constant, with the logic behind it removed by synthesis). The differences do not add up exactly, because the parts share logic.

.. list-table::
   :header-rows: 1

   * - part of debt-5
     - cells it adds to a port scheduler
   * - whole patch (5,631 to 10,251 cells, 1,012 to 1,427 flops)
     - 4,620
   * - group leave sets, made for the class written and for the class of an arriving head
     - 786
   * - sweeps of the queue leave sets
     - 667
   * - class leave set
     - 495
   * - passes at the class level
     - 353
   * - corrections that pay a quantum (lifts)
     - 296
   * - void grants (of which the S2 checks of the class and group choices 187)
     - 269
   * - passes at the group level
     - 149
   * - node read view
     - 63
   * - the rest: wider class nodes and caches, queue rounds and head events
     - about 1,540

A generic gate count by source line (Yosys without ABC, which the flow's own synthesis resembles) shows where the rest lies. The class node grows from 69 to 105 bits, with its four group weights, the group debt bits and the cache's leave set, known flag and level. Its multiplexer of the selected class grows from 1,048 to 1,566 gates, its update from 426 to 868 and the choice's view of it from 290 to 586. The head event's conversion of counts to rounds takes 285 gates and the queue level of S2 grows from 117 to 411. The charges shrink from 699 to 186 gates, since a deficit that holds its owed quanta needs no quantum added at the choice. In the flow's synthesis of the partition (this run) a port scheduler grows from about 6,270 to about 12,100 cells and its write-back shrinks from about 1,570 to about 1,430.

The state alone is most of the 15% that a layout could take. Exact weights of 5 bits for 8 classes and 32 groups, their debt bits, the leave sets and the cache fields of the queue level are about 415 flops a port, and each bit of the class node costs its 8 flops, a share of the 8-to-1 multiplexer and its update. We found no part of debt-5 whose removal comes near the 5,500 cells that a layout 15% above main's could take.

Design
------

The version keeps debt-5's rule, deficits, weights, rounds, leave sets and sweeps, and changes these:

- A class or group level with no clear waiting child and no waiting child in debt chooses among all its waiting children, since each of them is then spent with one quantum owed. Only a level with a child in debt uses its leave set.
- The class leave set is kept with the waiting classes that it was made for. When the class level needs it and the waiting classes differ (a pause change or a class made active by a head event), the port is held back from the lane pick for the cycle.
- The S2 checks of the class and group choices are gone. A correction with credit in its S2 on a class in debt, or with a group in debt, holds the port back in that cycle, and so does a head event of the chosen class while its group level resolves rounds with a group in debt.
- The group leave set of a class is made only when the class is written, so the set made for the class of an arriving head is gone. The head's class is written when the event is applied.
- The queue choice made beside a head event of its group is still checked in S2 and voided, because in cell mode the debt bit of a hidden queue can predate a new round of a group loaded after the queue went hidden. A version without this check failed workload.
- A node read keeps its class in ``aux_queue``, so the selected class comes from the port's own flops and not from the configuration's node address, where debt-5's worst path started.

The class and group choices gain the test for a waiting child in debt in front of their request multiplexers, and ``ready`` gains the three holds. This is new logic on the S1 path, of a few gates. The specification's Deficits states the standard rule, as debt-5 had it, and a Debt section gives the holds and the remaining inexact cases.

What was run: the testbench on both lists, seeds 1 to 4, with a monitor bound into every port scheduler outside the repository that counts the holds, the waits for a sweep and the void grants, for debt-5 and for both versions; ``make eco-cells`` style mappings of each version and of the parts of debt-5; and ``make part-synth part-place PART_CORES=4`` on main, on debt-5 and on the second version, each in its own worktree of this copy. The eco list was run on ``build/eco_rtl`` from ``make eco-rtl`` with the patch's new ``eco/class7.patch``. Nothing was run past placement, and neither ``make xprop`` nor the mutants were run.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - main (ca3ac2e)
     - debt-5
     - this version
   * - runs passing, main list, seeds 1 to 4
     - not run
     - 11 of 12 on every seed (core_reset fails)
     - 12, 12, 12 and 10
   * - runs passing, ECO list, seeds 1 to 4
     - 8 of 12 on seed 1
     - 10 of 12 on every seed (core_reset and class7 fail)
     - 10, 11, 10 and 10 (class7 on every seed)
   * - packet_frames_6 and packet_frames_36
     - 
     - 8.000 and 8.000
     - 8.000 and 8.000, with one slot of 32,000 empty in packet_frames_6 on seed 4
   * - port scheduler, eco-cells mapping
     - 5,631 cells, 1,012 flops
     - 10,251 cells, 1,427 flops
     - 9,848 cells, 1,435 flops
   * - partition after synthesis
     - 36,697 cells, 6,028 um2
     - 59,443 cells, 8,640 um2 (+62%)
     - 55,609 cells, 8,290 um2 (+52%)
   * - partition after detailed placement
     - -44.8 ps, -2.47 ns
     - -332.9 ps, -588 ns
     - -229.2 ps, -326 ns
   * - cell area at the end of placement
     - 6,534 um2
     - 10,338 um2
     - 9,723 um2

The debt-5 column is our own run of its patch on ca3ac2e. It differs from debt-5's record (60,627 cells, -288.7 ps), which was taken in another copy on 301d169, and the difference was not traced. The first version, without the aux_queue change, passed the same runs as the second and mapped to 9,857 cells, and it was not placed.

The monitor counted, over the eight runs of each test, the cycles in which a port was ready but for a debt hold: 2,796 correction holds, 396 head holds and 3,803 sweep waits in core_reset, 685, 1,204 and 11,280 in packet, 20 class holds, 244, 30 and 1,516 in pause, and 4 head holds and 52 sweep waits in drr. Most of them fall in cycles in which no lane was left empty, since two other ports were ready. There were 54 void grants in core_reset, 27 in workload, 21 in packet, 2 in class7 and 1 in events.

Worst paths
-----------

At detailed placement (``find_timing_paths`` on the placed database, one path for each endpoint) 2,792 endpoints fail. Most of them end at the class nodes (2,144, worst -229.2 ps), and the others at the write-back's first stage and address compares (-217.0 and -205.8 ps), the group leave sets (-204.5 ps), the class leave set (-214.8 ps) and the sweep state (-199.2 ps). The worst path runs from the group macro's read data through the bypass and an adder's carry chain to a class node, which we read as a correction's credit to the group and its lift. Others start at ``s2_valid`` (1,930 endpoints), which selects the class for S2, and run through the class multiplexer, the charge's adders and the debt tests to the class nodes, or start at the queue macro (480 endpoints, -212.9 ps). Paths from ``pause_held`` fail by up to -201.7 ps, against -44.8 ps on main.

What failed
-----------

- core_reset fails on seed 4 of the main list and on seeds 1 and 3 of the ECO's with lanes left empty beside an eligible port (partition 2, port 10, cycle 2958 on seed 4). Each case we traced was a choice waiting for a sweep of its queue leave set. A port has one sweep, which serves one class at a time, in the read slots that loads and events leave free.
- packet_frames_6 on seed 4 of both lists leaves one slot of 32,000 empty. Port 1 of partition 0 waited two cycles for a sweep (cycle 7250) that had to read four queue words in a lock of six cells, after a sweep for another class.
- class7 fails on every seed of the ECO list, as it did with debt-5 (port 5 grants queue 0x541 in cycle 2297 on seed 1). We take this to be a weakness of the testbench: the model grants the same queue, and the model chooses class 7 whenever class 7 has a visible cell, so class 7 had none when the locked packet ended. The run adds class 7's packets once two cells of the 12-cell packet have been executed, and checks that the next grant is of class 7 without checking that its head events have reached the port. With debt-5's rule the lock starts earlier than on main, and the heads arrive after the packet's last cell. The bench was not changed.

The version is not taken. It removes a sixth of debt-5's added cells in the flow's synthesis and a third of its negative slack, and it passes core_reset's PORT_MODE phase, but it stays far from the targets of a layout (52% more cells than main against 15%, -229.2 ps against -60 ps) and it fails the bench as above. We stopped the line there, because what remains is the state of the exact rule and the S2 arithmetic behind it, and no change of the kind tried here moves it by the amounts needed. Its inexact cases by design (counts above 17 quanta, a queue's round modulo 16) were not measured.

A next attempt should start from the state: either keep group weights in the group nodes with the class level's sweep shared, so that the class node does not carry them, or find a representation of the debts of a level that needs no 8-to-1 multiplexer of the selected class in S2. The sweep should keep the second leave set as well, so that a choice after a lone winner does not wait, and the lift of a correction should compare the deficit with the quantum less the credit instead of adding first.
