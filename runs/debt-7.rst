Debt 7: one round in debt, decided at the end of the turn
=========================================================

In packet mode a choice whose node is still in debt after its quantum is cancelled in S2 and its lane left empty, while the ideal scheduler passes over the node within the grant. On 3ec7c3e every port backlogged at the reset quanta gets 7.141 grants per cycle with six-cell frames and 6.056 with 36-cell frames, and packet, pause, core_reset and drr fail. debt-4 to debt-6 kept ordinary DRR, in which a node in debt is passed over once for every quantum that it owes. They reached 8.000 grants per cycle but grew the partition by 29% to 62% and placed at -229 to -333 ps, because they kept counts of owed quanta, leave sets for levels whose children were all in debt, and an 8-to-1 class multiplexer of that state in S2.

This attempt changes the rule instead, so that the debt of a node is one bit in its parent and is known from flops before the port is offered to the lane pick.

Rule
----

- A turn ends with a grant after which the port is not locked. A node that ends its turn at or below minus its quantum, with that last cell counted as a full 256 bytes, is in debt. Its parent sets its ``debt`` bit and its deficit restarts from zero (it stays ``spent`` and ``owed``).
- At a new round of a parent every child in debt stays ``spent`` and every ``debt`` bit clears, so a node in debt sits out exactly one round. When every active child is in debt, none stays spent, since that round would grant nothing.
- Nothing else changes. A node is never found in debt at a choice, so the S2 debt check and the cancel are gone.

The rule forgives the part of a debt beyond one quantum. With 9,216-byte frames and 1,024-byte quanta a queue sends a frame every second round of its group instead of every ninth. The reference model follows the rule exactly (``charge`` and the three new-round branches), because the bench compares the design with the model queue by queue. The specification's Deficits section gives the rule and the reason: the whole debt needs a count of owed quanta at every node, and at the queue level 8 such counts in the 8 free bits of the group word. Counting the last cell as a full one changes no outcome while no quantum is lowered, because only a one-cell packet is charged less and its turn starts at zero or above. It lets the test run on the deficit before the charge, which comes late from the queue macro.

Design
------

- State: 8 ``class_debt`` flops in the port node, 4 ``group_debt`` bits in each class node, and the queues' debt bits in bits 45:38 of the group word, so also in each class's cached group and in the write-back entries (138 flops a port).
- S1: eligible children are active and not spent, as before, since a node in debt is spent. Only a new round needs the debt bits. The class and queue levels run three round robins side by side (eligible, out of debt, all active) and select one result with the round and out-of-debt tests, so that both tests stay off the path to the queue macro's read address. The group level, which is made for all 8 classes beside the class choice, puts the selection in front of its round robin.
- S2: each level tests ``deficit + quantum (twice the quantum when owed) - 257 < 0`` on its node before the charge. For the class and the group the sum comes from flops alone, and only the end of the turn waits for the queue node's head fields. The charged deficit is written as zero for a node in debt, and the new-round branches set ``spent`` from the debt bits.
- Prefetch: when no other group of the class stays eligible, the prefetch takes the first group of the class's next round, out of debt if one is. When every other group is in debt, S2 makes no swap if the current group ends its turn out of debt, since the next round chooses it again. Without it (the second step below), seed 1 of the main list lost lanes beside an eligible port in drr (1 failed check), core_reset (3) and packet (57), most of them two picks after a locked packet's last cell. We traced one in drr on seed 1 (port 9, cycle 2141): the last cell of a packet of queue 0x94b swapped in group 0 of class 2, which was in debt, and the new round then chose group 1, which had to be loaded again.

The ECO patch ``eco/class7.patch`` is updated to put the override's class choice in front of the three class round robins. Class 7 never falls into class debt, because its class deficit stays at zero.

What was run
------------

On 3ec7c3e, in a copy of the tree from ``git archive`` with its own build folder, and on 341404d in the working tree:

- ``BENCH_JOBS=3 bash tests/run_bench.sh`` and ``DESIGN=designs/dqs_top_eco.json bash tests/run_bench.sh`` after ``make eco-rtl``, seeds 1 to 4 (``SEED=2`` to ``SEED=4``, options added to the script in f22d786). The ECO list builds from ``build/eco_rtl``, and ``make eco-rtl`` applies the updated patch with no fuzz.
- ``make eco-cells``, and ``make part-synth part-place PART_CORES=3`` (3ec7c3e with ``PART_WORK`` in its own folder). The placement of 341404d was repeated from synthesis at the end and gave the same cell count, slack and TNS.
- On 341404d also ``make xprop``, ``make eco-xprop``, and the 48 runs of each list on seeds 1 to 4 built with Verilator's ``--assert`` outside the script.
- A list of the placed paths, one for each failing endpoint, grouped by endpoint (``find_timing_paths`` on ``3_place.odb`` with placement parasitics).

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - 3ec7c3e
     - 341404d
   * - runs passing, main list, seeds 1 to 4
     - 8, 8, 8, 8
     - 11, 11, 11, 11
   * - runs passing, ECO list, seeds 1 to 4
     - 8, 8, 8, 8
     - 11, 11, 11, 11
   * - failed checks, main list, seed 1
     - packet 56,739, pause 1,006, core_reset 712, drr 635
     - packet 2
   * - failed checks, main list, seeds 2 to 4
     - packet 61,330, 62,499, 57,723, pause 891, 1,101, 535, core_reset 614, 629, 577, drr 694, 665, 665
     - packet 2 on each seed
   * - failed checks, ECO list, seeds 1 to 4
     - packet 55,937, 61,773, 60,308, 57,105, pause and drr as on the main list, core_reset 602, 615, 582, 650
     - packet 2 on each seed
   * - packet_frames_6, grants per cycle, seeds 1 to 4 (both lists)
     - 7.141, 7.138, 7.154, 7.135
     - 8.000 on every seed
   * - packet_frames_36, grants per cycle, seeds 1 to 4 (both lists)
     - 6.056, 6.049, 6.048, 6.054
     - 8.000 on every seed
   * - slowest port, packet_frames_6 and packet_frames_36
     - 0.442 to 0.444 and 0.376 to 0.377
     - 0.500 and 0.500
   * - ``make eco-cells``, port scheduler from rtl/
     - 5,875 cells, 1,015 flops
     - 6,437 cells (+9.6%), 1,153 flops
   * - ``make eco-cells``, from build/eco_rtl
     - 5,867 cells, 996 flops
     - 6,246 cells, 1,134 flops
   * - partition after synthesis (``part-synth``)
     - 36,764 cells, 6,007.6 um2
     - 39,834 cells (+8.4%), 6,451.7 um2 (+7.4%)
   * - partition after detailed placement, worst slack and TNS
     - -161.7 ps, -160.2 ns
     - -71.1 ps, -12.6 ns
   * - instances and standard-cell area after placement
     - 39,088, 5,038.5 um2
     - 41,518 (+6.2%), 5,462.1 um2 (+8.4%)

The two checks that packet fails on every seed of both lists are the unpicked_head and dropped_load phases, which find no round of their case (``unpicked_head: no rounds with port 4j picked alone and then left out beside ports 4j+1 and 4j+2``). They fail in the same way on 3ec7c3e, and we did not trace them. No byte-bound check and no idle lane fails in any run of 341404d. The 96 runs with ``--assert`` kept their verdicts and counts, and no assertion fired. ``make xprop`` and ``make eco-xprop`` pass.

From ``3_detailed_place.rpt``::

    3ec7c3e   tns max -160239.31   wns max -161.69
    341404d   tns max -12568.28    wns max -71.05

Worst paths
-----------

.. list-table:: Worst placed slack by endpoint (ps)
   :header-rows: 1

   * - endpoints
     - 3ec7c3e
     - 341404d
   * - class nodes (S2, from the queue macro)
     - -161.7
     - -63.6
   * - write-back stage 0, queue data (S2)
     - -151.0
     - -41.8
   * - write-back address compares, queue (S1)
     - -9.1
     - -68.2
   * - write-back address compares, group (S1)
     - -4.8
     - -71.0

S2 gains about 100 ps, because the cancel and its select of the cancelled state are gone and the debt tests of the group and class read flops only. S1 loses about 60 ps on the chain from ``pause_held`` through the class choice to the group macro's read address and its compares: the out-of-debt tests and the three-way selects of the class and queue levels, and the prefetch's choice among eligible, out-of-debt and all other groups. This is the S1 path that the architecture names as critical, and it is now the worst path of the partition.

Steps
-----

.. list-table:: Partition after synthesis and placement, by step
   :header-rows: 1

   * - step
     - cells after synthesis
     - worst slack, TNS
   * - the debt kept at one byte less the quantum, one round robin a level with the tests in front (f22d786)
     - 41,372
     - -222.2 ps, -172.3 ns
   * - the deficit restarts from zero, three round robins at the class and queue levels (not committed)
     - 40,175
     - -113.0 ps, -53.9 ns
   * - and no swap when every other group is in debt (cf9f208)
     - 40,075
     - -157.2 ps, -113.4 ns
   * - the three debt tests as one adder behind the charge (not committed)
     - 40,895
     - -66.9 ps, -17.7 ns
   * - the queue's test on the charged deficit again (not committed)
     - 39,898
     - -117.6 ps, -42.5 ns
   * - the last cell counted as a full one (341404d)
     - 39,834
     - -71.1 ps, -12.6 ns
   * - three prefetch round robins side by side (not committed, not taken)
     - 40,535
     - -112.0 ps, -14.0 ns

The first step kept the debt exactly up to two quanta, and its floor cost two adders a level. Its S1 put the round and out-of-debt tests in front of the round robins and placed at -222.2 ps on the S1 path. A test on the charged deficit puts a second carry chain behind the charge from the queue macro. In the third step the swap waited for the group's test, and in the fifth the worst path ends at a queue's debt bit in the cache through the queue's test. The commit message of cf9f208 gives 40,175 cells, which is the step before it. The last step changed only the prefetch's round robin, on the group address, yet its worst path is the queue address's compare at -112.0 ps against -68.2 ps, so the S1 slack moves by some 40 ps from one synthesis and placement to the next.

What failed or went unchecked
-----------------------------

- The rule is not ordinary DRR for packets longer than the quantum. The reference model was changed with it, so the bench's byte bound holds the design to the new rule, not to the old one. The change has not been through the design review.
- The placed worst slack, -71.1 ps, misses -60 ps by 11 ps, and it sits on S1, where 3ec7c3e placed at -9.1 ps. Nothing was run past placement: no clock tree, route, repair or sign-off.
- Cell counts after synthesis vary by a few hundred cells a port from one RTL change to the next with no link to its size (ports 1 and 2 of the fourth step map to 7,341 cells each against 6,911 in the third), so the 8.4% carries that spread.
- The class-7 ECO on the routed database (part-eco-1 and later) was made on the frozen netlist by rewiring spare gates, and it must be made again on a database of this RTL. Only the patch and the ECO list of the bench were checked.
- A write of a quantum register or profile in traffic does not change a debt bit already set. The model does the same, and no bench run writes them in traffic.
- The Murphi port model has no debt bits. Only the specification's list of what it leaves out was updated, and ``make model`` was not run. The signoff pending list and the README still describe the cancel and were not updated. No ``signoff`` run was made.

Decision
--------

Not taken. The attempt meets the lane rule and the byte bound only against a reference model that was changed with it, and that model is no longer the ideal DRR scheduler that the requirements name as the reference. Forgiving the debt beyond one quantum gives a queue of long packets more than its share: with 9,216-byte frames and 1,024-byte quanta it sends a frame every second round of its group where DRR sends one every ninth, so its served bytes leave the bound of one quantum plus one cell against the ideal scheduler by several kilobytes a round. The bench on the unchanged model was not run on this version, since the result follows from the rule. Its placed slack (-71.1 ps, on the S1 path) also misses what a layout needs. The patch is kept as ``debt-7/debt-7.patch`` and applies on 3ec7c3e. What it shows is the size of the S2 path once the cancel is gone (about 100 ps better) and the cost of debt bits beside the S1 round robins (about 60 ps worse).
