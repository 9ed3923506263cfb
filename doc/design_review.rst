Design review
=============

The plan was reviewed before design work, from three sides: ordinary operation, limits with errors and mode changes, and the budgets. A second review of the plan followed, a third one of the revised plan (the two-cycle grant loop and the round-based DRR rule), a fourth one of the second revision, which reopened the RTL for the failing bench (fixed event time, command FIFO timing, registered configuration request, write-back clock-gate enables, spare cells and the class-7 override of the later ECO), a fifth one of the change to the group loads (write-through cache, loads started by head events, the choice from the loaded node), a sixth one of the lock prefetch, the swap at a choice cancelled for debt, the load after a dropped load and the shaper's ceiling from picks made, and a seventh one of the lane pick's order, the class nodes' registered reset, the cancel swap's select from S1 and the queue debt test by profile. Each review worked concrete cases through the plan. Each finding was fixed in the specification or is stated there as a limit, and for the fifth review's two limits the fix column also keeps the design change still to be made, which R5-7's has had since r5-7-2 (the last two sections). The sixth review's findings are still open, and its fix column gives the change to make. The seventh review's findings are open as well, and its fix column gives the change to make. The last column names the testbench run (``+test=NAME``) or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - In packet mode a second grant on a port chose its class before the first grant had locked the port, so two packets interleaved. In cell mode two grants could take one queue past its deficit.
     - high
     - Every grant decision is made in one cycle (S2) on final state, and a port is granted at most every second cycle, so lock, deficits and pointers are final before the port's next decision.
     - ``packet``
   * - DR-2
     - A locked port waited a QM round trip before the last cell of each packet, because the field held either the count or the last length. Packet mode reached 4.1 G cells/s of the 6.25 G needed.
     - high
     - The whole packet is granted from the count. The last cell is charged 256 bytes and corrected by a correction event.
     - ``packet``
   * - DR-3
     - One queue gets at most one packet per QM round trip, 0.067 cells per cycle with one-cell packets.
     - high
     - No full fix within the fixed node fields and lane widths, since the scheduler sees only the head packet. The QM reports the next head when it accepts the last command. The specification states the rate N/(N + L).
     - ``packet`` (rate printed beside the formula)
   * - DR-4
     - With one-cell packets on two ports the event buffer filled and write-backs already due kept the write port busy, so an event was lost and its queue stranded.
     - high
     - A port is held back while its buffer has ``WB_DIST`` + 5 entries or fewer free. The buffer has 16 entries, and a port takes at most one grant every second cycle.
     - ``events``
   * - DR-5
     - With a credit per lane the QM could execute the first cell of packet B before the last cell of packet A on the same port.
     - medium
     - Lanes 2j and 2j+1 are one ordered stream with one credit per word, executed in lane order.
     - ``order``
   * - DR-6
     - A core reset in mid-traffic stranded queues that the walker cleared, and old credits doubled the lane credit.
     - medium
     - Credit counters restart at zero. When the core is ready again the QM and egress return their credit and the QM reports every nonempty queue again.
     - ``core_reset``
   * - DR-7
     - An AXI write accepted just after a core reset was cleared by the walker after an OKAY, and a read caught by the reset never answered.
     - medium
     - One core-ready signal gates the AXI ready signals, ``qs_ready`` and ``eg_ready``. A transfer accepted before it fell is answered with SLVERR.
     - ``core_reset``, ``axi_reset``
   * - DR-8
     - Provisional 256-byte charges at class select, with up to 9 grants of a class in flight, gave a class error of 768 bytes against a bound of 512.
     - medium
     - Charges use the true length at the decision. Only the last cell of a multi-cell packet is provisional, and every quantum is at least 1,024 bytes.
     - ``fairness``
   * - DR-9
     - The die height, the count of hold buffers at the macro inputs and a second copy of the quanta were left open.
     - low
     - The die is 112 um high. The hold buffers are part of the partition's 24,000 placed cells. The quanta exist only in the partitions.
     - first placement (runs/)
   * - DR-10
     - IR drop at the top is inside its 2.0% only with feed points close enough together.
     - low
     - Each rail's feed points on M9 are 50 um apart in both directions.
     - the top's sign-off ``ir`` check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R2-1
     - Queue 0 of a group has four times its siblings' quantum, and all have one-cell packets. After each grant a queue is hidden for a round trip, the pointer moves on with the quantum unspent, and the ratio becomes 1:1 instead of 4:1. A model that picks only among visible queues repeats the error.
     - high
     - Partly. A node keeps its unspent deficit while it waits, and receives a new quantum only after a new round, which starts when no visible child has unspent deficit. With one-cell packets queue 0 is hidden between its packets, so rounds still start without it: the fairness run gives it 1.00 times a sibling's cells (the model 0.95) against a quantum ratio of 4. Queue 0 thus gets about a third of its weighted share (4 of 11 of its group's cells), although it is far below the rate limit of one queue (DR-3). Open, and listed in signoff/pending.
     - ``fairness`` (ratio printed)
   * - R2-2
     - A grant's write-back of a group or queue node is still in flight when a head event for that node arrives and is written. The older write-back then restores the old bits, and the queue is never served again.
     - high
     - Events enter the write-back pipeline as entries of their own, behind the older write-backs, so writes reach the macro in age order. A model of the port pipeline (``make model``) found no lost field, also with no merge of events into older entries.
     - ``events`` (QM turnaround 0)
   * - R2-3
     - With an empty event after each last cell, a one-cell packet costs three node writes and two events, which limits a port to 0.33 grants per cycle and the pipe to 3.4 G cells/s.
     - high
     - There is no empty event. The last cell's grant hides the queue, and a refilled queue goes on with its unspent deficit.
     - ``events``
   * - R2-4
     - After a core reset in packet mode another queue's packet was placed between the cells of a cut packet, and egress returned its full credit although cells were still in its buffer.
     - medium
     - Egress returns credit only for free places. The QM executes or discards every command accepted before the reset, and a cut packet is not resumed.
     - ``core_reset``
   * - R2-5
     - A port locked to class 3 stayed eligible while class 3 was paused, so the pick chose a port whose only legal grant broke either the lock or the pause.
     - medium
     - While locked, the port's choice is the locked queue, and pause takes effect at the end of the packet. Egress credit is still needed.
     - ``pause``
   * - R2-6
     - An asynchronous reset assertion reaches synchronous-reset logic unsynchronized and can corrupt a register that an AXI write is changing.
     - medium
     - Assertion and release both pass through each domain's synchronizer, and only its output drives the logic's resets.
     - ``axi_reset``, sign-off ``crossings``

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R3-1
     - A node was granted even when its quantum did not repay its debt. In packet mode with 9,216-byte frames and 1,024-byte quanta the debt grew by 8,192 bytes a round until the 18-bit deficit wrapped.
     - high
     - A node whose deficit is still zero or below after its quantum is not granted and waits for the next round, so debt is repaid one quantum a round.
     - ``packet``
   * - R3-2
     - A head event processed in the cycle in which a group load installs the group was lost from the cached copy, and the group's later eviction cleared the bit in the macro.
     - high
     - Head events and profile writes are processed only in cycles without any S2 (grant, correction, load or node read) on that port.
     - ``events``
   * - R3-3
     - In packet mode the swap to the prefetched group evicted the group of the locked queue, and the next cell of the packet had to wait for a reload (0.43 cells per cycle with 1,500-byte frames).
     - high
     - The locked queue's group stays cached until the last cell of the packet.
     - ``packet``
   * - R3-4
     - The plan's flops (about 7,700 per partition) do not fit 8 scan chains of 800.
     - high
     - The group part of a write-back entry carries a whole node or one bit to set, not a mask by bit. The count after synthesis is recorded in runs/.
     - first synthesis (runs/)
   * - R3-5
     - With ``WB_DIST`` = 5 and three queues granted in turn, a read sampled at the edge that writes the same word returned the old word, and the bypass no longer held the entry.
     - high
     - The bypass includes the entry that is written at the edge at which the read is sampled.
     - ``events``
   * - R3-6
     - A correction read a group in the cycle in which a grant swapped it out of the cache, and its credit went to the wrong group.
     - medium
     - A correction reads both nodes, and its S2 puts the credit where the group is at that moment: in the cache, or in the bypassed macro word.
     - ``packet``
   * - R3-7
     - With two busy ports a partition idles both lanes every second cycle, which a reading of the requirement forbids.
     - medium
     - None in the design. A port picked in the previous cycle is not eligible, and each busy port still gets 0.5 cells per cycle, above line rate. The specification states this reading.
     - ``workload``, ``events``
   * - R3-8
     - In cell mode, when a port returns to a class whose cached group has been served, the next group is missing and a slot is lost (0.40 cells per cycle against 0.46).
     - medium
     - A class whose cached group is not eligible while another group is active loads that group ahead of need, in a spare cycle.
     - ``fairness``, ``workload``
   * - R3-9
     - In packet mode a model that sees events at the pins locks on a queue that the design cannot yet see, and the per-queue comparison fails by a whole packet.
     - medium
     - The model receives each event 5 cycles after the pins, when the design can first act on it.
     - ``packet``
   * - R3-10
     - With a command FIFO backlog a paused class's commands appear long after the stated 10 cycles.
     - medium
     - The bound is stated on the pick. Commands that wait in the FIFO are still sent.
     - ``pause``
   * - R3-11
     - A shaper bucket below four cells never reaches the flag's threshold, and its port is never granted again.
     - low
     - A bucket depth below 5 is used as 5, the least depth that also keeps its rate beside busy ports of its partition (see the specification, Credits and flags).
     - ``registers``
   * - R3-12
     - A model of the port pipeline overflowed the event buffer with one event a cycle for one port, whatever the mark: a correction needs a read and an S2, and a group load an install, so a port drains fewer than one event a cycle even without grants.
     - high
     - The QM sends at most one event per port in any two consecutive cycles. That still allows 8 events per cycle for the pipe and one-cell packets at line rate (0.46 events per cycle for a port).
     - ``make model``, ``events``

Review of the second revision
-----------------------------

The reviewer had only the requirements, the specification and the interface. The command FIFO rule was also checked against a small model of its pin rule over 3,000 random credit and load patterns, and the write-back gating and the class-7 override rules survived every case worked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R4-1
     - Ports 0 to 3 of a partition all busy, port 0 picked every second cycle, its egress credit returned every cycle and a head event for it every second cycle that reaches the port in its S1 cycle. A node read then never finds a cycle in which the port is neither in S1 nor taking an event, and ``NODE_STATUS`` stays busy far past its 16 cycles.
     - high
     - A port with a node read waiting is held back from the lane pick, as for a profile write, so the read starts within two cycles.
     - ``registers`` (node read under that load)
   * - R4-2
     - "Loads and node reads are not started in a cycle in which a head event arrives or waits" reads two ways. If "waits" means every cycle in the buffer, a group load behind an uncached event starts a cycle later (11 cycles to the pins, not 10), and a stream of events every second cycle holds the load off for the whole stream.
     - medium
     - The text now says what the RTL does: not in cycle E, nor in E+1 when a grant's S2 takes E+1.
     - ``latency`` (8 cycles), ``make model``
   * - R4-3
     - The budget text gave the top's side of every partition input a wire of at most 60 um, but the configuration request leaves a hub that serves two partitions, up to about 130 um away.
     - medium
     - The text names the hubs and their wire. The top's side keeps the rest of the cycle after the partition's 600 ps, which the flow buffers and the top's sign-off times.
     - top sign-off (setup at SS)
   * - R4-4
     - The plan did not say whether ``cfg_req`` is a pulse or a level. Held as a level until ``cfg_ack``, the registered request would repeat an access, and a write followed by a read-back could take the write's second acknowledge.
     - medium
     - ``cfg_req`` is a one-cycle pulse per access, with one access outstanding, and ``cfg_ack`` is a one-cycle pulse, as the RTL has them.
     - ``registers``, ``axi_reset``
   * - R4-5
     - The interface bounds a paused class's commands at 10 cycles after the pause, while a locked packet of that class is finished first. A 200-cell locked packet sends for about 400 cycles.
     - medium
     - The bound excludes the remaining cells of a packet that the port is locked on.
     - ``pause``, ``class7``
   * - R4-6
     - Figures: the input and output margins of the port budgets were given before and after setup inconsistently, and the spare cells are counted against a synthesized total that differs from the write-back section's.
     - low
     - The margins are 541 ps after uncertainty on both sides. The synthesized cell count is given once, from the partition's synthesis of this revision. The reviewer also read ``rst_n`` as registered at the partition's input, which would break "every register sees it on the same edge"; the partition uses the top's synchronized reset directly, so that part needs no fix.
     - partition synthesis (runs/)

Fifth review
------------

The fifth review covered the change to the group loads: the write-through group cache, the load that a head event starts for its own group, the choice from the loaded node in the load's second cycle, and the loads ahead of need. The reviewer had the requirements, the specification and the interface. The port scheduler's RTL was read after the findings were written, and each case was simulated on the port scheduler alone with a directed testbench that is not kept in the repository. The change removed the rule that a port loads a missing group before it becomes ready again. A cache that held another group than the choice, with none of the remaining loads bringing the chosen one, therefore stopped the port until a head event for that group arrives, and the QM sends none for queues that it has already reported (R5-1 to R5-3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R5-1
     - Packet mode, group quanta of 1,024 bytes, the port locked on a 20-cell packet of class 3 group 0, which is spent after its fourth cell. A head for class 3 group 1 starts its load, and "installed only if its class, unless locked, still chooses that group" installs it, either because the class is locked or because its DRR choice is now group 1. The next locked cell's S2 then charges group 1, or the port waits for group 0, which nothing loads. With "locked" read as the port, a class-5 load during the lock is installed although class 5 chooses its cached group 0, and after the packet class 5 waits for a group that no load brings.
     - high
     - The specification's Grant loop states the RTL's rule. A load is installed only when its class's group choice in the load's second cycle is the loaded group, and never in the locked class, whose group stays cached. The proposal took the locked queue's group as that class's choice instead, which leaves the same cache.
     - ``events`` (heads during a lock, with class-7 heads for two groups on the ECO's list)
   * - R5-2
     - Packet mode, group 0 with 256 bytes of deficit left and group 1 eligible. The first cell of a 5-cell packet of group 0 spends group 0 and sets the lock in its S2. The lock flop is still clear in that S2 and S1 made the prefetch, so "while the port is locked ... the swap waits" does not stop the swap to group 1. The locked queue's group is then missing, and no load brings it back, since the locked class loads nothing ahead of need.
     - high
     - The Grant loop states that an S2 after which the port is locked, the S2 that sets the lock included, makes no swap, as the RTL has it (the swap needs ``lock_granted`` low).
     - ``events`` (a first cell that spends its group)
   * - R5-3
     - "Whenever a class's cached group is not eligible and another group of that class is active, the next such group is loaded" names the next active group, not the choice. Packet mode, one class, a group quantum of four cells. After a locked packet in group 0 the pointer is on group 1, which is active and spent, and group 2 is eligible. The load ahead of need fetches group 1, which the class does not choose, so it is not installed and is fetched again in each spare cycle, and the port stalls. Read as "the next eligible group", the rule names none when every active group is spent, and the new round would start only at a choice.
     - high
     - The Grant loop defines the load ahead of need by the group that the class's choice would take (its first eligible group from the pointer, or with none eligible the first active one) when that group is not cached, after head loads, as ``load_wanted`` does. As in the RTL, the locked class, the class of a grant's S2 and the class of a load in its second cycle start none. The proposal's load for the locked class is not needed, since its group stays cached.
     - ``events`` (three groups with frames longer than the group quantum)
   * - R5-4
     - Four busy ports in one partition, port 0 in packet mode. After a locked packet's last cell, when its group is no longer eligible, the port has no prefetched group ("Under a lock the prefetch is off"). In the cycle after that cell's S2 it is eligible but not ready, and a lane idles beside it. The wait is two cycles when an event reaches the port in that cycle, because loads ahead of need do not start in E. "The swap waits for the packet's last cell" also implies a swap that the missing prefetch rules out. The RTL shows the one-cycle wait.
     - medium
     - S1 prefetches under the lock too, from the locked group, and the S2 of the packet's last cell, which knows from the queue node that the count is zero, swaps the prefetched group in when the locked group stops being eligible (Grant loop).
     - ``packet`` (``lock_end_lost_lanes``, 0 after 227 locked packets, against 139 after 169 before the fix, bench-8), and ``packet_no_debt`` (8.000 grants per cycle with six-cell and three-cell frames)
   * - R5-5
     - The S1 bullet says that the choice is made from flops, and the class-7 section says the same ("the same flops as any other"), while the Grant loop takes the loaded node from the macro's bypassed read data. A port built to the S1 bullet is not ready in a load's second cycle, so a head for an uncached group reaches the pins 9 cycles after the event instead of the 8 that Latency gives, and the override loses a slot. Events also calls E+2 a cycle "which no S2 can take", although the head's own load takes it.
     - low
     - The S1 bullet names both sources of the group node, the class-7 section says "the same logic", and Events says "no other S2", as the RTL has it.
     - ``latency`` (8 cycles)
   * - R5-6
     - With write-through nothing writes the cache back, and the plan gives neither the cache's state after ``rst_n`` nor whether a head for a cached group starts a load. Take a core reset while group 0 of class 0 is cached with queues 0 and 1 active, followed by a head for queue 1 alone. A design that keeps the cache's data flops without reset and skips the load for a cached group grants queue 0, which the QM has not reported since the reset.
     - low
     - Reset and initialization states that ``rst_n`` clears every class's cache to group 0 with all fields zero, the walker's word, and Events that a head loads its own group whether or not it is cached, as the RTL does.
     - ``core_reset``, which has no phase that builds a stale cache after the reset
   * - R5-7
     - The plan does not say whether the read port is free while the port is ready but not picked. The RTL reads the macros for the choice in every ready cycle, so a head that arrives then is applied in E+1 without a load. When the head makes an uncached group the port's choice (a class ahead in the round robin, or class 7 with the ECO), the port is eligible but not ready in E+1, and is ready from E+2 after a load ahead of need. "Only an S2 can delay it" and "the override costs no slot" then fail.
     - medium
     - Events stated the RTL's rule (a ready port's macros are read for its choice, so a head that reaches it unpicked loads nothing and the port is ready again in E+2) and the lost cycle as a limit, listed in signoff/pending, until the design change of r5-7-2 (row R5-7a). Holding the port back from the lane pick in E, so that the head's load takes E, would lose the lane of E whenever the port would have been picked there beside fewer than two other ready ports. Hiding the head's group from the choice until a load brings it (tried in bench-8) still lost 247 of the 256 lanes, since the port must be held whenever a hidden group would move the start of a round. The head's group has to be loaded in E, and the group read of E goes to the prefetch while the pick is not yet known.
     - ``packet`` (``unpicked_head_lost_lanes``, 256 in 256 rounds before r5-7-2, 0 after). Its heads are one-cell packets, so the swap that follows a new group's first grant is judged by the phase's spent_new_group run (R5-7b).

Sixth review
------------

The sixth review covered the S1 prefetch under a lock with the swap in the S2 of the packet's last cell, the swap to the prefetched group at a choice cancelled for group debt, the load ahead of need that a dropped load's class may start in the load's second cycle, and the egress count and shaper ceiling taken from the partition's picks, with the clamp's cut given back and a least depth of 5. The reviewer read the RTL of the port scheduler, the partition, the egress counters and the shaper, and worked the cases below cycle by cycle. The bench was run on seed 1 on this revision, on the revision before the changes and on the revision before the cut-back, and the ECO's list was run on this revision. Two failing bench runs were traced at the port scheduler with a copy of the RTL that prints its state, and the egress counters and shapers were simulated with a model of a partition's lane pick and port timing in a directed testbench. Neither is kept in the repository. No fault was found in the lock prefetch, where a head for another group of the locked class is seen by the prefetch and its bypassed read when its load ends in the last cell's S1, and is installed in the cycle after the last cell's S2 when its load starts in that S2 and the class then chooses its group. No fault was found when the locked group is spent during the lock, since the prefetch then takes the first other active group from the locked one, which is the first choice of the new round at the group level after the last cell. No fault was found in the cancel swap, since the pointer that stays on the cancelled group makes the prefetched group the next choice, also when the cancelled choice started a new round of groups (the cancel clears those ``spent`` bits) and when queue or class debt comes with the group debt. No fault was found in the load that a dropped load's class starts in the load's second cycle, since the only change to the class in that cycle is the head event that the choice already sees. The class-7 patch applies to this revision without fuzz, and class7 passes on the ECO's list. A core reset clears ``port_picked``, the delayed picks and the shaper's cut on the same edge as the picks, and no fault was found there. After clamps in two cycles running, only the first cut can come back, because a port is never picked in two cycles running, and a port at a rate of 0.5 or more loses the second cut but is held at 0.5 cells per cycle by the lane pick anyway, which is no fault. In the directed model a port with a depth of 5 reached its rate at 0.4214, 0.45, 0.47, 0.48, 0.49 and 0.5 cells per cycle beside 0 to 3 ports that were always ready, within 2 cells in 20,000 cycles, so the least depth of 5 is enough there. The lock_end and dropped_load phases of packet lose no lane, against 139 and 124 before the changes. The runs packet, pause, core_reset and drr fail before and after the changes on the listed misses. The port model was not rerun, and no flow was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R6-1
     - The shaper now uses a ``SHAPE_BURST`` below 5 as 5, but the bench's checker still takes it as 4 in its model bucket and in the bound of the first burst. The first-burst phase of the egress run passed before the cut-back and fails on this revision. At cycle 9163 ports 0 and 9, at ``SHAPE_BURST`` 0 and ``SHAPE_RATE`` 2000, send 5 commands in the 9 cycles after an idle time against a bound of 4.27, and the model's bucket reads -0.756 tokens. The busy-neighbour phase also labels the figure of ``SHAPE_BURST`` 0 as depth 4.
     - medium
     - None in the RTL, which does what the register map says. The checker takes a value below 5 as 5, the busy-neighbour figures are named by the register value, and the egress run also fails when a full bucket's first burst is shorter than its depth, so a checker that is deeper than the design is caught too.
     - ``egress`` (passes, bench-8)
   * - R6-2
     - A pick that S2 cancels for debt shows on ``port_picked`` like a granted one. For two cycles it raises the shaper's ceiling by a cell and has the clamp's cut given back, although no take follows, so a full bucket can hold up to a cell above its depth with no grant in flight. In the directed model the port, at ``SHAPE_RATE`` 6554 (0.1 cells per cycle) and ``SHAPE_BURST`` 5, idled for 3,000 cycles and then had its first two picks cancelled. Counted from its first take, it sent 45 cells, 0.1 cells over the bound of depth plus rate times the cycles, where it stays 0.1 cells under without the cancels. Three cancelled picks gave 0.3 cells over, and at ``SHAPE_RATE`` 2000 they gave 0.09 cells over. A single cancelled pick stayed under the bound. Cancelled choices come in runs in packet mode when nodes owe several quanta, as in the pause run.
     - low
     - The cut-back register was replaced by a clamp that leaves one cell for the pick of its own cycle and is held to the exact ceiling in the next cycle. That ceiling counts the pick of three cycles back through its ``take`` rather than ``port_picked``, so a cancelled pick holds room only in the two cycles in which the flag's count of picks in flight still reserves it, and no unreserved token is left. This differs from the fix proposed here, and the directed case was not run on it.
     - none, since egress has no choice in debt
   * - R6-3
     - The specification still states the rules before these changes. Grant loop says that an S1 under a lock makes no prefetch and that the last cell's S2 swaps nothing in, states the wait after a locked packet and the wait after a dropped load as limits, and says that a load's second cycle starts no load ahead of need in its class. Credits and flags counts the picks in flight from the last three ``port_ok`` values, gives the ceiling as the depth alone and says that a bucket of depth 4 reaches its rate. The partition's Ports table has no ``port_picked``. The port model of Protocol and pipeline models follows the old load rule, and one of its broken models (a class that loads again in its own load's second cycle) is now what the RTL does after a dropped load. The listed misses of the wait after a locked packet and the wait after a dropped load are still open, although their bench phases now lose no lane.
     - medium
     - Grant loop, Credits and flags and Ports state the RTL's rules, with ``port_picked`` one cycle after the pick. The port model is to install or drop a load as the RTL does and let a dropped load's class load again, and is to be rerun. The wait after a locked packet is closed. After a dropped load the port still waits one cycle, the load's second cycle, which the dropped_load phase does not judge, because both lanes of that cycle go to other ports, so that row stays open.
     - ``packet`` (lock_end_lost_lanes 0, dropped_load_lost_lanes 0), ``make model``
   * - R6-4
     - The random_heads phase of events, added to the bench after these changes, fails on any idle lane, and it fails on seed 1 with 2 lanes on the main list and 4 on the ECO's list. Both lanes of the main list were traced to the limit of R5-7. For the lane judged in cycle 35859, port 3 of partition 0 was ready and not picked when a head for class 4 group 1 arrived, its choice in the next cycle was that uncached group, and its load ahead of need read in that cycle. The lane judged in cycle 36350 shows the same on port 2 with a head for class 7 group 0. No fault of these changes was seen in the phase.
     - low
     - None in the RTL beyond the design change that R5-7 keeps. The phase judges every idle lane, so events fails until that change is made, and it is listed in signoff/pending.
     - ``events`` (random_heads_idle_lanes 2)

Seventh review
--------------

The seventh review covered four changes made after the sixth (commits 8c15ba6 to 99f150a): the lane pick that takes the ports picked two cycles before ahead of the round robin, the class nodes and their clock-gate enables cleared from a flop of ``rst_n`` one cycle after the rest of the port, the swap of a grant cancelled for group debt with its select made in S1 (``s2_group_owes``), and the queue debt test made for all 16 profiles on the deficit's upper 12 bits. The review read the requirements, the specification (Rates, Deficits, Grant loop, Events, Reset and initialization, Protocol and pipeline models), the interface and the RTL of the lane pick, the port scheduler, the write-back pipeline, the configuration registers and the partition, and worked the cases below cycle by cycle.

The bench (tests/run_bench.sh, built with two threads) was run on seed 1 at 99f150a, at 7d9678c, and at 99f150a with either unit taken back from 7d9678c, and the ECO's list was run at 99f150a. At 99f150a packet, pause, core_reset and drr fail on their listed misses and the other eight runs pass, events among them, which failed at 7d9678c. With the port scheduler of 7d9678c the four runs fail with the same check counts (56,739, 1,006, 712 and 635), so every change in the bench's results comes from the lane pick. The class-7 patch applies without fuzz, and on the ECO's list the same four runs fail while events and class7 pass. ``make xprop`` passes. The port scheduler of 99f150a was run beside that of 7d9678c in a directed testbench with random events, corrections, packets of up to 255 cells, quantum writes, ``PORT_MODE`` changes, profile writes, node reads and one-cycle ``rst_n`` pulses (30 runs of 400,000 cycles). Every difference between the two came within three cycles of a cancelled grant whose swap select differed from S2's own group debt, after a correction applied in S1 (34 times, the case that Grant loop states) or after a group quantum written for S2 (120 times, one of them unforced, R7-1). In the same runs the cache equalled every macro read of its group (964,417 checks), the queue debt equalled the former test at every S2 (3,589,809), and the class nodes equalled those of 7d9678c from the cycle after the delayed clear on, through 19,894 one-cycle resets. The queue debt arithmetic was also compared with the former test for every 18-bit deficit and every quantum of 0 to 255 units, which includes the exact multiples of 64 and both ends of the range, and no result differed. The core_reset run was repeated with every core reset cut to a one-cycle pulse, on seeds 1 to 3, at 99f150a and with both units of 7d9678c, and both fail on the same kinds of checks as the unchanged run. A model of ports (unshaped, shaped by a token bucket of depth 5, or not ready in random cycles) was run against both lane picks. No cycle broke the pick's rules or the two-cycle bound of Grant loop. Every unshaped port got 0.5 cells per cycle and every shaped port its rate in every mix of 2 to 4 busy ports that was tried, where the former pick left an unshaped port at 0.45 beside three ports shaped at 0.45. A port that is not ready in a random 20% of cycles, as under corrections or loads, now gets a smaller share (0.40 against 0.43 cells per cycle beside two unshaped ports), and its partition fills 1.80 lanes per cycle against 1.82, which breaks no stated rule. In the packet run on seeds 1 to 4 the grants per cycle with six-cell frames lie within 0.011 of those of the former pick. No fault was found in the delayed clear, since the walker runs in its cycle and no class node is written then, nor in the queue debt test, nor in the lane pick's own rules. No flow was run, so the timing that the changes aim at (the reset tree to the class gates, the cancel's select and the queue debt path) was not checked, and the Murphi models were not rerun. The directed testbenches and the bench copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R7-1
     - A write to ``GROUP_Q`` that reaches the port between S1 and S2 changes the quantum of S2's debt test but not the swap select, which S1 made with the old quantum. In the directed testbench (seed 1, cycle 1420) group 1 of class 0 stands at -1,833 bytes with a group quantum of 30 units (1,920 bytes), so S1 finds no debt. The quantum is written to 16 units for S2, which cancels the grant for group debt while group 0 is eligible. 7d9678c hands the cache to group 0 and the port is ready in the next cycle. 99f150a keeps the spent group 1 cached, the port is not ready in that cycle while its load ahead of need reads group 0, and it is ready one cycle later. A quantum raised in the same window swaps without debt, as a correction does (seed 401, cycle 774, 22 units raised to 255 at -9,125 bytes). Grant loop names only the correction.
     - low
     - S2 is to take the group quantum from a flop loaded in S1 beside ``s2_group_owes``, so that the flag and S2's debt test see one quantum. The interface allows either quantum for a grant picked between the write and its response, and the change also takes the quantum's multiplexer out of S2. Until that change, Grant loop states the case and its lost cycle.
     - none
   * - R7-2
     - The specification's Units table still gives the job of ``dqs_lane_pick`` as a round-robin pick of two ready ports, while Grant loop now takes the ports picked two cycles before first.
     - low
     - The Units table now names the order of Grant loop.
     - none (document)
   * - R7-3
     - With the new order the packet run's unpicked_head and dropped_load phases no longer set up their case. On seed 1 at 99f150a they report "no rounds with port 4j picked alone and then left out beside ports 4j+1 and 4j+2" and "no rounds with port 4j picked alone in P3, left out of P5 and picked in P6", against 256 and 124 rounds with the former pick, because port 4j, picked in P0, now goes first in P0+2. Their figures read 0, and the packet run fails anyway, so the loss is easy to miss. The limit that unpicked_head measures remains. In a copy of the bench in which the pause of port 4j's class 2 ends in the cycle in which ports 4j+1 and 4j+2 are picked for the second time, and the class-1 head arrives then, port 4j is left out beside the two ports picked two cycles before and its choice moves to a group that it does not hold. 64 lanes idled in 64 rounds (16 on each partition) at the first pick that sees the head, and none with the head one cycle earlier or later. The events run's random_heads phase finds no idle lane on seeds 1 to 3 (2 on each with the former pick), so the figures that signoff/pending gives for these misses are no longer those of the bench.
     - medium
     - The two phases are to be set up for the new order, for example by holding port 4j off with its class-2 pause as in the copy, and signoff/pending is to take their new figures. The listed miss of Events stays.
     - ``packet`` (unpicked_head and dropped_load phases, set up again in bench-9: 256 lanes lost in 256 rounds and 0 in 124), ``events``

Change for R5-7
---------------

The change that mends R5-7 (commits f765692 and 51f1a31, run r5-7-2) lets the choice take a head's new group, a group that was neither active nor cached in its class when its head arrived, while the head is in the event buffer: the port stays ready, the queue choice is the head's queue, S1 reads the new group in place of the prefetch, S2 takes the group node from the macro and, unless the group stays eligible or the port locks, swaps the class's old group back from the flops, and without a pick the read serves as the group's load. It was checked by its author alone, with the bench on seeds 1 to 4 of both lists, the port model with a check after every unpicked ready cycle, and a bench build with assertions. No reviewer who had no part in it has read it. The row gives the case that it leaves open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R5-7a
     - The change covers a new group only while it is the port's choice in the cycle after the head arrived. In the port model with one more check (that an eligible port finds its group in a dropped load's second cycle, not kept), 3,032 states reach this trace: a head for group 1 of class 1 reaches the port while it is ready and not picked, and group 1 becomes class 1's choice, but the port's choice of the next cycle is class 0, so no S1 reads group 1 and the port is picked for class 0. In that grant's S2 a head for class 1's cached group 0 arrives and loads group 0, which is dropped in the next cycle since class 1 chooses group 1. The port's choice is then class 1, and the port is eligible and not ready in the dropped load's second cycle. The same check fails on the port model of ca35d46 too (13,587 states), by other traces.
     - low
     - None in this change. The cycle is the listed miss ``lane_idle_after_dropped_load``, which a head at an unpicked port now reaches only when its new group is not the port's choice at once. A load of the class's choice with the head counted would close it, but r5-7-1 found that it puts every class's group choice on the group read address (about 800 more cells and a worse slack after placement).
     - ``packet`` (``dropped_load`` phase, which does not judge the load's second cycle), none for this trace

Review of the change for R5-7
-----------------------------

An independent review of the change (9cd05de) worked the S2 swap of a new group and the documents through concrete cases and found the two rows below. The trace of R5-7b is the review's, from one ``dqs_port_sched`` with group and queue quanta of 1,024 bytes, a class-0 quantum of 1,024 and a class-1 quantum of 16,320, and the figures are those of run r5-7-2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R5-7b
     - S2 gave the cache back to the class's old group after every grant of a new group that did not stay eligible, and after every grant cancelled for the new group's own debt, also when the old group was inactive. A new group whose first grant spends it and leaves it active is then the class's next choice again, in a new round of groups, and it is no longer cached, so two cycles after its pick the port is eligible and not ready and a lane idles. Trace: group 1 of class 1 is inactive, not owed and holds 256 bytes, class 1 caches group 0, also inactive, and class 0 holds a 256-cell packet in cell mode. In cycle 227 the port is ready and not picked with class 0 spent, and a four-cell head for queue 0 of group 1 arrives. The port is picked in 228 for the new group, whose grant in 229 spends it (256 - 256 = 0) and swaps group 0 back in. In 230 the choice is group 1, the port is not ready, and it is picked again in 231 after a load. The class-7 override loses the cycle in the same way.
     - low
     - b6356f9 gives the cache back only while another group of the class is active (``s2_prefetch_valid`` is no longer forced for a new group, and the swap of a cancelled new group takes the same flag). With no other group active the new group is the only one that the class can choose next, so it stays cached. The review proposed to swap only when the old group is S1's prefetch group, which needs a compare of the two groups. When the two rules differ, the class moves on to another active group that neither cache holds, so both lose the same cycle, and the change keeps the one with less logic. That cycle is left open: with other active groups the held group may not be the next choice, and since S1 read the new group no prefetch was made (see Grant loop). The change took the cell area from 4,905.6 to 4,936.3 um2, which moves the partition's outline one step, to 125.712 x 103.140 um (r5-7-2).
     - ``packet`` (spent_new_group run of the unpicked_head phase, 256 lanes lost in 256 rounds before, 0 after, both lists, seeds 1 to 4). A new group cancelled for its own debt and the case left open are reached by no phase, and the port model cannot reach either (see Specification, port model).
   * - R5-7c
     - The documents of the change did not match R5-7b. Grant loop called the old group one "which the head only overtook", and most often the class's next choice, but for a class new to the port it is inactive and never the next choice. Class-7 override said that a new group costs no slot, which failed in R5-7b. Rates listed three misses, and R5-7b was a fourth. The R5-7 row and r5-7-2 gave 0 lanes lost after the change, but the unpicked_head phase sends one-cell heads, whose new group always goes inactive, so the swap was never judged. The port model could not reach the trace, because every grant there spends its class.
     - low
     - Grant loop gives the rule of b6356f9 and the case that it leaves open, Class-7 override says that a new group of class 7 is the only active group of its class and stays cached after its first grant, Rates names the case left open, which signoff/pending lists (``lane_idle_new_group_moves_on``), and the port model's list of what it leaves out says why it cannot reach R5-7b. The R5-7 row names the run that judges the swap.
     - ``packet`` (spent_new_group run), the documents
