Debt 5: debt bits beside the active bits, and leave sets kept in flops
======================================================================

debt-4 put pass counts and masks into the choice and placed at -229.5 ps. This attempt keeps the choice's inputs to flops: each node's debt is a bit beside its active and spent bits, and the children that leave debt first when a whole level is in debt are a set kept in flops, so that the round robins see only AND terms and a second request vector.

Design
------

The patch ``debt-5/debt-5.patch`` applies on 301d169 (its hunks in doc/ include the specification's new rule; the other files apply on later commits too).

- A node's deficit holds the quanta that it owes already added, and a count of owed quanta says for how many rounds it waits, so a pass changes no deficit. Classes and groups keep the count in flops (5 bits, coded with the debt bit on top, at most 17 owed quanta). A hidden queue keeps its count in its queue node, whose deficit shrinks to 15 bits, and a visible queue in debt keeps the round of its group in which it leaves debt (4 bits, modulo 16); the group word keeps a 6-bit round, a debt bit for each queue and a flag for a group whose queues may owe two rounds or more.
- Each level chooses among its clear children (active, not spent, not in debt). With none, it chooses among its leave set, the children that owe the fewest quanta, which S2 keeps in flops for classes and groups and in each class's cached group for queues.
- A cached group whose leave set is not known is swept: its queues in debt are read in read slots that nothing else takes, and the set is found from their rounds. A head event reads its queue and group when it arrives or in the next cycle.
- The reference model passes a node in debt before its children are visited, and only the passed node receives its quantum (the model's pick functions loop over passes).

What was run: the testbench with ``--assert`` on both lists, seeds 1 to 4, in its own copy of 301d169 (with the bench before bench-5), and ``make part-synth part-place`` at 4 threads there after each version; then the bench of 53dc56a (bench-5's) with the patch applied and its doc/ hunks left out, both lists, seed 1. The copy's own placement of 301d169 gave -44.8 ps and -2.47 ns, as in loads-1.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - 301d169
     - with the patch
   * - bench of 301d169, runs passing on seeds 1 to 4
     - 8 of 12 on both lists
     - 12, 11, 11 and 12 on the main list, 11, 10, 10 and 11 on the ECO's; the core_reset misses were traced to the model's late PORT_MODE write that bench-5 mends
   * - bench of 53dc56a, seed 1
     - 8 of 12 on both lists
     - 11 of 12 on the main list, 10 of 12 on the ECO's
   * - packet, every port backlogged, six-cell and 36-cell frames
     - 7.140 and 6.058 grants per cycle
     - 8.000 and 8.000 (slowest port 0.500) on seeds 1 to 4
   * - partition after synthesis
     - 36,697 cells, 6,028 um2
     - 60,627 cells, 8,749 um2 (+45%)
   * - partition after detailed placement
     - -44.8 ps, -2.47 ns
     - -288.7 ps, -460 ns (an earlier version -295.7 ps, -265 ns)

With bench-5's bench the patch fails core_reset on both lists in the phase of PORT_MODE writes in traffic, which bench-5 added: from cycle 4568 port 5 grants class 0 where the model grants class 1, whose four queues keep their reported heads unserved to the end (1,751 checks, largest byte gap 3,072), and no pick shows the mode. That phase unpauses classes 0 and 1 of the port in turn, one cycle in four each, so the fault lies in how the new choice follows pauses that change every cycle, and it was not traced further. On the ECO's list class7 fails too: port 5 grants queue 0x541 after a locked packet while class 7 waits (cycle 2297).

The worst placed paths run from the configuration's node-read address and from ``pause_held`` through the class choice to the class nodes and to the flops of the leave sets, which are made again in the cycle that their inputs change. The leave sets, the rounds, the sweeps and the counts' decoding grow each port scheduler by about 60%.

The attempt is not taken: it is the first that meets the rule in both packet phases on every seed, but it adds 45% to the partition's cell area, which the partition's outline and its 52% starting utilization cannot hold, and its timing at placement is six times main's. It also fails the bench, as above. Its inexact cases by design (counts above 17 quanta, a queue's round modulo 16) were not measured.

A next attempt can keep this rule and its node formats, which the bench's packet phases accept, but should first find where the 24,000 added cells go, and then make the leave sets in a cycle of their own from registered counts instead of in the cycle that changes their inputs.
