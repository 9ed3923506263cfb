DRR dequeue scheduler specification
===================================

``dqs_top`` is the dequeue scheduler of one traffic-manager pipe of a 102.4 Tb/s switch. The pipe serves 16 ports of 800GbE and 4,096 queues. Each queue sits in a tree of port, class (8 per port), group (4 per class) and queue (8 per group), and every level below the port is served by deficit round robin (DRR). One grant releases one 256-byte cell. The switch has eight pipes, so eight copies of this block.

The block is built from four instances of one hardened partition, ``dqs_part`` (``u_part0`` to ``u_part3``, west to east). Partition j owns ports 4j to 4j+3 and grants two different ports per cycle, one on each of its two command lanes. The top holds what the partitions share: the queue-manager (QM) links, the egress interface, 16 port shapers, the egress credit counters, the registers and four command FIFOs.

Rates
-----

At 850 MHz the block grants 8 cells per cycle, or 6.8 G cells/s. The pipe needs 6.25 G cells/s, which is 7.35 cells per cycle for the pipe and 0.46 cells per cycle for one port.

We limit one port to one grant every second cycle (0.5 cells per cycle), which lies above a port's line rate. A partition therefore reaches its two grants per cycle only when all four of its ports have work. This limit lets every grant decision run in one cycle on final state, with the node memories read in the cycle before. It also covers the write port of the queue memory, which needs about two writes per one-cell packet (the grant's write-back and the next head event).

A port that was picked in the previous cycle is not eligible for the lane pick. With two busy ports a partition therefore grants one cell per cycle and idles a lane every cycle, with three busy ports it grants 1.5. We read the requirement that no lane idles while a second eligible port exists with this meaning of eligible. Each busy port still gets 0.5 cells per cycle, above its line rate.

The present design misses that requirement in four cases, each a listed miss: a choice still in debt after its quantum (see Deficits), the wait behind a dropped load, a load ahead of need that finds no free read cycle, and a head's new group that leaves its class's choice after its first grant while the class moves on to an active group that the cache does not hold (see Grant loop). The testbench does not measure the fourth. With no node in debt and every port backlogged in packet mode, the block grants 8.000 cells per cycle (runs bench-8 and bench-9).

A queue can be served only while the QM shows its head packet. After the last cell of a packet the queue waits one round trip L (about 15 cycles plus the QM's turnaround) for its next head event. One queue alone therefore runs at N/(N + L) cells per cycle for packets of N cells. A port reaches line rate with several active queues, or with one queue of long packets.

Scheduling
----------

Deficits
~~~~~~~~

Every class, group and queue node holds a signed deficit in bytes and an ``owed`` flag, and its parent holds two bits for it: ``active`` and ``spent``. A node is active while it has a visible cell that no grant has claimed yet (for a class or group, while any child is active). A node is eligible when it is active and not spent, and for a class also not paused.

A grant charges the cell's length to the queue, its group and its class. At each of the three levels the same rule applies:

#. If the node is ``owed``, its quantum is added to the deficit first and ``owed`` is cleared.
#. The charged length is subtracted.
#. If the deficit is now zero or below, the node becomes ``spent`` in its parent and ``owed`` in itself.

Each parent picks among its eligible children by round robin, starting at its pointer. The pointer stays on the chosen child while that child remains eligible after the grant, and moves one past it otherwise, so a node is served until its deficit is spent. For a class, eligible after the grant is judged with the pause levels on the pins one cycle after those that its pick saw. When a parent has active children but none eligible, a new round starts: all its ``spent`` bits clear and the pick runs over the active children. At the class level only active classes that are not paused count, and a round starts only at a choice. A node that waits without a visible cell keeps its unspent deficit, and a node receives a quantum only at its first grant after a new round. With one-cell packets a queue is hidden for a round trip after each packet and rounds start without it, so a larger quantum gives it no larger share (a listed miss).

A node whose deficit is still zero or below after its quantum is added is not granted. It keeps the quantum, stays ``spent`` and ``owed``, and the port's slot goes unused. Every other owed node of that choice also receives its quantum. The ideal scheduler passes over such a node and chooses again within the same grant, so the unused slot breaks the rule that no lane idles while a second eligible port exists (a listed miss, with its figures in signoff/pending). Only a long packet in packet mode leaves such a debt, because in cell mode a node is charged at most 256 bytes past zero and every quantum is larger. A node in debt therefore waits one round for each quantum it owes, as in ordinary DRR.

Quanta are kept in units of 64 bytes, from 16 (1,024 bytes) to 255 (16,320 bytes). A value below 16 is used as 16. Every quantum is therefore at least four cells, at every level. A queue's 4-bit profile selects one of 16 entries of its partition's quantum table. Group and class quanta are one register each per port and class, so the four groups of a class share a quantum.

Deficits are 18 bits wide. The lowest value is reached by a 256-cell packet in packet mode that starts at a deficit of one byte (-65,535 bytes). The highest is a quantum plus the corrections of the packets charged before it (below 20,000 bytes).

Cells and packets
~~~~~~~~~~~~~~~~~

A queue's head packet is described by an end-of-packet flag and an 8-bit field, as the QM reports it (see the interface specification). For a one-cell packet the field is the cell's length (0 means 256). For a longer packet the field is the number of cells that follow the head cell, from 1 to 255.

- A one-cell packet is granted with its true length, the command carries eop, and the queue stops being active.
- Every cell of a longer packet but the last is charged 256 bytes, and the field counts down. The cell granted at a count of zero is the last. It is charged 256 bytes, its command carries eop and a length of 0 (256), and the queue stops being active.
- The QM reports the true length of that last cell in a correction event. The credit (256 minus the length) is applied to the queue, group and class deficits when the correction event is processed.

In packet mode (``PORT_MODE`` bit set) a port that grants any cell of a packet but its last locks to that queue until the last cell. While locked, the port's choice is the locked queue, whatever the class pause and the deficits say, and charges are applied as usual, but no new round starts and a spent node receives no quantum. Pause of the locked class takes effect at the end of the packet. Egress credit and the shaper still apply: a locked port without credit is not granted. In cell mode every cell is chosen afresh, so the cells of different packets of one port interleave.

The mode that counts for a grant is the one at its pick. We chose the following rules for a change of mode in traffic, because they need no state beyond the lock and a user can tell from the pins when a write counts:

- A ``PORT_MODE`` write counts for the picks from five cycles before its response on ``axi_bvalid`` (interface specification, Register map). Without a FIFO backlog, the first command picked under the new mode is on the pins in the cycle before the response.
- Normally a packet locks the port at its first cell. A packet whose first cells were granted in cell mode locks it at its next cell once packet mode is on, and the rest of the packet follows without interleaving. A rule that locked only on first cells would need a bit per queue to say whether its head packet has begun, which the queue node does not have (its head field counts the cells still to come).
- When packet mode goes off, a locked packet keeps its lock to its last cell, and the port's next choice is made by cell.

The five cycles come from the fixed path of a write. ``dqs_axi`` hands a write to ``dqs_regs`` on an ``aclk`` edge (cycle 0), and every later step takes a fixed number of ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - request toggle from ``dqs_axi``, captured by ``dqs_regs`` at the end of the cycle
   * - 2
     - ``cfg_req`` from the hub
   * - 3
     - the partition's input register
   * - 4
     - ``PORT_MODE`` in ``dqs_cfg`` holds the new value, ``cfg_ack`` is high
   * - 6
     - response toggle from ``dqs_regs``, on an ``aclk`` edge
   * - 8
     - ``axi_bvalid`` from the next ``aclk`` edge (cycle B)

S2 of ``dqs_port_sched`` reads the ``PORT_MODE`` bit, so the pick in cycle 3, whose S2 falls in cycle 4, is the first to lock under the new value. A write that waits for an earlier transfer only starts later, so the four cycles between the register and the response hold on every path.

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/dqs_ref_model.sv``) is the ideal single scheduler: one cell at a time, with no pipeline. It receives every status event ``EVENT_LAG`` = 4 cycles after the event is on the pins and applies the rules above at once. That is the time at which every event takes effect in the design (see Events). Each time the design grants a cell on a port, the model makes one grant on that port from the queues visible to it then. The testbench compares each queue's served bytes in the design and in the model, which must stay within one quantum plus one cell (the queue's quantum plus 256 bytes).

The model's grant for a command belongs to the cycle P in which the design picked it. A command that took the FIFO bypass reaches the pins in cycle P+4. A command that waited for word credit reaches them later, and its pick cycle follows from the pins as given in Command FIFO. The grant for a command picked in cycle P sees the status events that were on the pins up to cycle P-4 and the pause levels that were on the pins in cycle P-2. Grants of one partition are made in the order of its commands on the pins, and the two commands of one word share their P. The model's packet mode follows each ``PORT_MODE`` write from the pick given in Cells and packets, and the testbench takes the write's address, data and response from the pins. Since the first command under a new mode can be on the pins one cycle before the write's response, the testbench makes the model's grants for a word in the cycle after the word is on the pins.

The model also holds the rule of the class-7 override (see Class-7 override) under its switch ``class7_override``, which is off by default, so that the frozen design is compared with the frozen rule. The testbench turns it on with the plusarg ``+class7_override``.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``dqs_evt_in``
     - registers the 168-bit status bus and passes each of its four ports the event addressed to it
   * - ``dqs_lane_pick``
     - picks two different ready ports per cycle, those picked two cycles before first and then by round robin, and moves its pointer in the same cycle
   * - ``dqs_port_sched`` (x4)
     - one port: port node and 8 class nodes in flops, cached group nodes, grant decision, write-back pipeline with bypass, one-entry event buffer, walker
   * - ``dqs_cmd_out``
     - puts the two granted ports' commands on lanes 0 and 1, registered
   * - ``dqs_cfg``
     - quantum table, class and group quanta, port modes and indirect node access over the configuration bus
   * - ``dqs_rf_32x46``, ``dqs_rf_128x64``
     - wrappers of the group-node and queue-node macros

Queue ids inside a partition are 10 bits wide, with the local port in bits 9:8. The top drops bits 11:10 of the events that it relays to a partition, and the command FIFO puts the partition index back into the commands. The configuration bus carries a word address (``cfg_addr``, bits 8:2 of the offset in the partition's window) and the 14 data bits that the partition's registers use: bits 9:0 of the written word, and its bits 19:16 (the profile of ``PROFILE_SET``) in bus bits 13:10.

Ports
~~~~~

``dqs_part`` is also built and signed off on its own, so its pins are listed here with their timing, which is the same for every ``WB_DIST``. Cycles are counted at the partition's pins, and every port is on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous (the top's synchronized core reset)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the 8 chains
   * - ``evt_valid``, ``evt_qid``, ``evt_empty``, ``evt_eop``, ``evt_field``
     - in
     - 8, 80, 8, 8, 64
     - status events on 8 lanes, with 10-bit queue ids. An event on the pins in cycle t counts for the picks from cycle t+2.
   * - ``port_ok``
     - in
     - 4
     - bit k allows port k to be picked. The level in cycle t counts for the pick of cycle t+1.
   * - ``pause``
     - in
     - 32
     - bit 8k+c pauses class c of port k. The level in cycle t counts for the pick of cycle t+1.
   * - ``cmd_valid``, ``cmd_qid``, ``cmd_len``, ``cmd_eop``
     - out
     - 2, 20, 16, 2
     - commands on lanes 0 and 1, with 10-bit queue ids. A command is on the pins two cycles after its pick.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 7, 14
     - configuration access, with ``cfg_req`` high for one cycle. A ``PORT_MODE`` write counts from the pick in the cycle after ``cfg_req``.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``cfg_ack`` is high for one cycle, two cycles after ``cfg_req``. For ``PROFILE_SET`` it is high in the cycle after the port has written the profile, three cycles after ``cfg_req`` at the earliest. ``cfg_rdata`` holds a read's data in the cycle of ``cfg_ack`` and is zero otherwise.
   * - ``port_picked``
     - out
     - 4
     - bit k is high in the cycle after port k was picked, whether or not the grant is cancelled in S2
   * - ``ready``
     - out
     - 1
     - low in reset, and high once the four walkers have finished, 128 cycles after ``rst_n`` rises

Node storage
~~~~~~~~~~~~

Each port owns one group-node macro (32 words of 46 bits, one group a word, addressed by class and group) and one queue-node macro (128 words of 64 bits, two queues a word, addressed by class, group and queue bits 2 and 1, with queue bit 0 selecting the half). Both are one-read, one-write macros with bit-masked writes.

.. list-table:: Queue node (32 bits, one half of a word)
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - deficit, signed bytes
   * - 18
     - owed
   * - 22:19
     - quantum profile
   * - 30:23
     - head field (length of a one-cell packet, or cells still to come)
   * - 31
     - head eop

.. list-table:: Group node (46 bits)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - active queues
   * - 15:8
     - spent queues
   * - 18:16
     - queue pointer
   * - 36:19
     - deficit, signed bytes
   * - 37
     - owed
   * - 45:38
     - zero

The port node (class active, spent and pointer, and the lock) and the 8 class nodes (deficit, owed, group active and spent bits, group pointer) are flops. Each class also holds one group node in flops, the cache of its current group. The cache writes through: every change to the cached node (a grant's S2, a head event, a correction) is also written to the macro, so the macro always holds the current node and a load never writes back the group that it replaces.

Grant loop
~~~~~~~~~~

A port's grant takes two cycles, S1 and S2, and a port is granted at most every second cycle.

- In S1 the port makes its choice: the locked queue, or the eligible class, the eligible group of that class and the eligible queue of that group. The class and the group are chosen from flops (the port node and the class nodes). The queue is chosen from the class's cached group node, or in a load's second cycle from the macro's bypassed read data with the queue of the head event that started the load added, or in a head's new group (see Events) as the head's queue alone. A head event in the event buffer counts as applied, so its queue, group and class are active for the choice. The read address of the queue node is put on the queue macro. The group macro reads the group that the class would move to next, as a prefetch, or the new group when the choice takes one.
- In S2 the queue node arrives from the macro and passes the bypass. The three charges, the new ``spent`` and ``active`` bits, the pointers, the lock and the command are computed, and the write-back entry is created. The lock uses the port's ``PORT_MODE`` bit as it stands in S2. If the current group stops being eligible and the prefetched group is the class's next choice, the prefetched node replaces the cached one, and the old one is written back. No swap is made in an S2 after which the port is locked, which includes the S2 that sets the lock, so the locked queue's group stays cached up to the packet's last cell. S1 prefetches under a lock as well, with the locked group taken as the current one, and the last cell's S2 swaps the prefetched group in when the locked group stops being eligible. The class's next group is therefore cached when the lock is released. A grant cancelled for debt swaps only when its group is in debt and another group of the class is eligible, because that group is then the class's next choice. That group debt is found in S1 from the node that the choice reads, so that S2's debt check stays off the cache's select. A correction applied between S1 and S2, or a ``GROUP_Q`` write that reaches the port then, can make S1's finding differ from S2's debt check. The swap then either hands over a group that is not in debt or keeps a group in debt cached. Either way it changes no node, and the port waits one cycle for a load. The S2 of a new group takes the group node from the macro's bypassed read data instead of the cache, and when the head's queue is spent it starts a new round of the group's queues, which S1 could not see. The new group is then put in the cache if it stays eligible, if the port is locked after the grant, if the grant is cancelled for queue or class debt alone, or if no other group of its class is active. In the last case the class can choose only the new group next, in a new round of groups when the grant spent it and left it active. Otherwise the class gets back the group that it held, whose node is still in the flops, because it moves on to one of its other active groups. When that group is not the one that it held (the held group is inactive, or another active group comes first), the port waits one cycle for a load, as it would with the new group cached, since the S1 read went to the new group and no prefetch was made. A new group is never locked in S1, so its own debt always cancels the grant, and S1 could not judge that debt, so S2's debt check of a new group does reach the cache's select.

A port is ready for the lane pick when it was not picked in the previous cycle, its ``port_ok`` flag is set, no correction waits in its event buffer, no profile write or node read waits, it has a grantable cell (locked, or an active class that is not paused), and the group that its choice needs is the one in the cache, the one that a load brings in that cycle or a head's new group.

A group load reads the group macro in a cycle in which the port is not ready (often a grant's S2). While the port is ready, its macros are read for the S1 choice whether or not it is picked, which keeps the pick off the read address, so a ready port starts no load. The one exception is the S1 read of a new group. When no pick takes it, the read serves as that group's load, and the next cycle is the load's second cycle. The choice can take the loaded node in the load's second cycle, so the port can be picked then. At the end of that cycle the load is installed in its class's cache when the class's group choice of that cycle is the loaded group, and never in the locked class, whose locked group stays cached. The choice is judged in that cycle because a grant's S2 in the load's first cycle, or the head event applied with the load, may have moved it. A load that is not installed changes nothing, since the macro already holds the node. Loads are started in two ways:

- A head event loads its own group as it arrives (see Events), so a class that turns nonempty normally finds its group in time.
- A class loads ahead of need whenever it has an active group and the group that its choice would take is not its cached group. That group is the first eligible one from the group pointer, or with none eligible the first active one, as in a new round. The load is started in the next cycle in which the read port is free (see Events for its order). The class of a grant's S2, the class of a load that is installed in that cycle and the locked class start no load ahead of need. The port's chosen class goes first, then the lowest class number. A head event can load a group of its class while that class chooses another group that is not cached. The load is then not installed, and the class loads its own choice in the load's second cycle, in which the port is eligible and not ready, a limit of the present design (a listed miss). The class's choice is left uncached in this way after a head event that made a new group its class's choice at a port that was ready and not picked, when the choice of the next cycle lay in another class (see Events). A port that is picked every second cycle, with head events for it in the other cycles, gives its read port to the S1 reads and to the heads' own loads, so a load ahead of need that its next choice needs in another class finds no free cycle and the port waits one pick or more (19 picks for port 0 of run core_reset, bench-7), also a listed miss.

After a locked packet the port does not wait for a group. When its next choice lies in another group of the locked class, the prefetch made under the lock is swapped in by the last cell's S2. A head event for another group of the locked class is applied during the lock without installing its load, so the prefetch sees its group. A head event that arrives in the last cell's S2 loads its group there, and the load is installed in the next cycle if the class chooses that group, because the lock is released by then.

The lane pick first takes the ready ports that were picked two cycles before, and then the other ready ports. Within each set it goes in round-robin order, from its pointer for lane 0 and from one past lane 0's port for lane 1, and it moves the pointer one past the last port picked. At most two ports were picked two cycles before, so a port that is ready every second cycle keeps that rate beside ports that their shapers release in other cycles. A ready port that was picked in neither of the two previous cycles gets a lane within two cycles, because a port is never picked in two cycles in a row. Both commands of a cycle leave the partition in one registered word. A grant cancelled for debt leaves its lane empty, and the top's relay register moves a lone lane 1 command to lane 0, which keeps the debt decision off the partition's lane multiplexers.

Write-back and bypass
~~~~~~~~~~~~~~~~~~~~~

Node updates reach the macros ``WB_DIST`` cycles after they are made, through a write-back pipeline of ``WB_DIST`` stages beside each port's macros. ``WB_DIST`` is a parameter of ``dqs_part`` (4 to 8 allowed). It sets the distance that write data may travel to the macros, and the size of the bypass, not the throughput. We set it to 4: at 6 the partition had 6,763 flops, more than its 8 scan chains of 800 hold, and 28,000 mapped cells against the planned 24,000. Each stage costs 85 flops a port. The macros sit within 40 um of their port's logic, so four cycles leave ample time for the write data.

An entry holds an optional queue-node part (address, half, data and a mask by field) and an optional group-node part (address, and either a whole node or one active bit to set). Every macro read in S2 takes, for each field, the value of the youngest entry that writes it, and the macro's value where no entry does. It therefore returns what the macro would hold if every entry made before S2 had already been written. That includes the entry that is written at the very edge at which the read is sampled, since the macro then returns the old word. The read cycle registers, for each stage, whether the stage will write a field of the word read. The youngest of those is chosen in S2 from these flops, beside the macro's read, so the read address drives only the compares.

The valid bits of a grant's entry are known only at the end of S2, after the debt check, so the first stage's data registers are not clocked on them. Their clock gates open in every cycle in which the port makes an operation that can write: a walker step, an S2, a correction, a profile write or a head event. The first stage's valid bits are loaded in every cycle, and a stage whose valid bit is low is never read, so the extra loads change no result.

Head events, profile writes and corrections enter the same pipeline as the grants' write-backs, as entries of their own. Entries reach the macro in the order in which they were made, so an older write-back never restores a field that a newer event has set, and no entry needs to be merged into another.

Events
~~~~~~

``dqs_evt_in`` passes each port at most one event in any two consecutive cycles, since that is the most the QM sends. Events take priority over grants, so that each one takes effect at a fixed time. Call cycle E the cycle in which an event leaves ``dqs_evt_in``. The choice of every grant picked in cycle E+1 or later sees the event, and no earlier choice does. This is what the reference model's lag stands for.

- A head event enters the port's one-entry event buffer and is applied in cycle E+1. It writes the queue node's head fields (a masked write) and sets the queue's ``active`` bit by a masked write of the group node, and in the cache too when its group is cached. When a grant's S2 takes cycle E+1, the event is applied in E+2, which no other S2 can take. The S1 choice reads the event's active bits from the buffer in either case. The buffer stores the event's class, group and queue a second time as one-hot bits, written as the event enters, and the class bits are cleared as it leaves (a correction sets none), so the choice takes them from flops without a decoder. A head event that arrives in E while the port is not ready, or waits in E+1 behind a grant's S2, starts the load of its own group, whether or not that group is cached, and is applied with that load in its second cycle. Node reads and loads ahead of need are not started in E, nor in E+1 when a grant's S2 takes E+1, so nothing else can delay the event.
- A correction reads the queue node and the group node in cycle E if the port is not ready then, and adds its credit to the three deficits in its own S2 in E+1. If the port is ready in cycle E, the correction waits in the buffer and reads in E+1, and the port is held back from the lane pick in that cycle. A grant picked in E then charges without the credit, and every later one with it. The group's credit is added to the bypassed macro word, which is written back, and to the cache as well when the group is cached then.

A correction, a group load and a node read are operations of the port. Each reads both macros in a cycle in which the port is not ready (often a grant's S2) and finishes in its own S2 in the next cycle. The read port goes to a correction first, then to the load of an arriving or waiting head's group, then to a node read, and last to a load ahead of need. No load is started while a profile write waits, and a head event that arrives then is applied without one. Head events and profile writes are processed in cycles without any S2 on that port, because the cache then has one writer, and a head event comes before a profile write. A head event is also applied in the second cycle of the load of its own group, where the load and the event write the same class. A port with a profile write or a node read waiting is held back from the lane pick until it is done. Without that hold, a port picked every second cycle whose head events arrive every second cycle would leave a node read no cycle at all.

A head event that arrives while the port is ready and is not picked finds the read port taken by the S1 read, so it is applied in E+1 without a load. A head can move its port's choice only to its own group, and only when that group was not active before it (its class's round robin reaches the group first, or the class itself is new to the port, as class 7 under the override). Such a group then holds exactly one active queue, the head's, so the queue choice needs none of the group node's fields. We call a group that was neither active nor cached in its class when its head arrived a new group, and the choice may take it while the head is in the event buffer and the port is in no operation's second cycle (a head due in a load's second cycle is the one whose load brings its group):

- The port is ready, the choice takes the head's queue, and S1 reads the new group from the group macro in place of the prefetch.
- If the port is picked, S2 takes the group node from that read (see Grant loop).
- If it is not picked, the read serves as the group's load, and the choice can take the loaded node in the next cycle.

A head that makes a new group the port's choice therefore leaves the port ready in E+1 unless something else holds it back, and the lanes of E+1 can take it. When the port is not ready in E, or is picked in E, the head loads its group in E or E+1 and no cycle is lost either. When the new group becomes its class's choice while the port's choice of E+1 lies in another class, the class loads it ahead of need in a later free cycle (see Grant loop).

Every event leaves the buffer within two cycles of arriving, and the QM sends a port at most one event in two cycles, so one entry is enough and no event is lost. Assertions in ``dqs_event_buffer`` and ``dqs_port_sched`` check both in simulation when assertions are enabled.

Reset and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` a walker in each port writes zero to all 32 group words and all 128 queue words, which takes 128 cycles. Every queue is then inactive with a zero deficit and profile 0. While ``rst_n`` is low the port node is cleared. The class nodes and every class's cache are cleared one cycle later, from a flop of ``rst_n``, because the reset input's budget leaves its tree too little time to reach the class nodes' clock gates. Each cache then holds group 0 with every field zero, which is the word that the walker writes. No class node is written in that cycle, since the walker runs. The partition's ``ready`` output rises when all four walkers have finished.

Protocol and pipeline models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models check the QM link and the port pipeline (``make model``, about two and a half minutes on three threads in run r5-7-2). They are run outside CI.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
   * - ``qm_link.m``
     - 3 queues of one port, two packets a queue of 1 or 2 cells, 2 QM words, cell and packet mode (335,000 states)
     - every cell commanded once and in order with eop on the last, no unexpected message, word credits conserved, no overflow, and a nonempty queue always becomes visible again
   * - ``port_pipeline.m``
     - ``WB_DIST`` = 2, two classes of 2 groups of 2 queues, packets of 1 or 2 cells on one queue of class 0 and on one queue in each group of class 1, a one-entry event buffer, a quantum of 2 cells (1.5 million states, 162 s on two threads in run r5-7-2)
     - write slot, read port and cache ownership, the cache written through, every read and load against the settled macros, the choice against a reference scheduler with the event timing of Events, the fixed event times, the loads in time for the next choice, also after a dropped load and after a ready cycle without a pick, no buffer overflow, eop order, and no deadlock

The port model follows ``dqs_port_sched`` cycle by cycle: the S1 choice over both classes with the active bits of a buffered head event, the prefetch, S2 with its charges and cache swap, the write-back entries of every S2, head event and correction, which also write a cached group to its macro, corrections and group loads in their own S2, the event slots of Events, and the write-back pipeline with the bypass of every read. A head event that arrives, or waits behind an S2, while the read port is free loads its own group and is applied with that load. Any other cycle with the read port free loads ahead of need, for the class of the choice if it wants a load and else for the lowest class that does, but never for the class of an S2 or of a load that is installed in that cycle. In a load's second cycle the choice takes the bypassed macro word with the head event's queue added, and the load is installed only if its class still chooses the group. A class whose load is dropped can therefore load the group that it now chooses in that same cycle, as the RTL does from commit c15979b on. A head's new group can be the choice while the head is in the buffer, with the head's queue as its only active queue. S1 then reads that group, its S2 takes the group from the macro and keeps the class's old cache when the group does not stay and another group of the class is active, and without a pick the read is a load.

In each cycle the QM may send an event (at most one in two cycles), ``port_ok`` may be low, and a ready port may or may not be picked. Beside the port runs a reference scheduler that applies each grant in its pick cycle and each event at the end of the cycle in which it leaves ``dqs_evt_in``. The model checks the following:

- Ownership. At most one write-back entry and one macro read are made in a cycle, and a head event applied beside a load belongs to the load's group (an assertion of the RTL).
- Data. Every S2 read, prefetch, group load and correction read equals the macro with every earlier entry landed. In every state the macro word of each class's cached group, with the entries still to land, equals the cache. With no operation under way and no event waiting, every node equals the reference.
- Event time. At every pick the active bits of the classes, of the groups of each class and of the chosen group (the loaded word included) equal those of the reference, and the chosen class, group and queue equal the reference's choice. A head event is applied in every cycle without an S2, so in E+1, or in E+2 behind an S2, and a correction reads the nodes in E or E+1. These are two more assertions of the RTL.
- Loads. A head event that arrives, or waits, while the read port is free has its group at the next choice if that choice needs it. After a dropped load, the next choice in the load's class finds its group, unless in the load's second cycle the port was ready or the read port went to a correction or to an arriving head's load. After every cycle in which the read port was free and unused, the next choice finds its group, with no class excused. After every cycle in which the port was ready and not picked, the next choice finds its group too. A load ahead of need never reads a group that its class holds or is loading.
- Order. A command carries eop exactly on the last cell of its packet. Entries land in the order in which they were made, which the comparison with the reference covers.
- No event lost. The buffer never overflows while the QM sends a port at most one event in two cycles.
- No deadlock. The verifier finds no state in which the port is stuck, and from every state a grant or an idle port can still be reached (a liveness property).

The port model leaves out:

- The lock and packet mode, with the locked class's terms in the load rules and the prefetch under the lock that the packet's last cell swaps in, pause, the port's classes 2 to 7 and groups 2 and 3 of a class, profiles and profile writes, node reads over the configuration bus, and the walker.
- Cell lengths and real quanta. A cell is charged one unit, a correction credits one unit, and a queue or group deficit is held between 0 and the quantum of 2 units, so a node is spent at 0 and never in debt.
- The class deficit. Every grant spends its class, as a class quantum of one cell would, so two active classes take turns. A port made ready by one class when a head for a new group of the other class arrives therefore turns to the first class after the new group's grant, and the model never reaches a class that chooses its new group again right after the grant's S2 (design review R5-7b).
- Debt. The RTL cancels a grant whose node is still at or below zero after its quantum, and hands the cache to the prefetched group when a group in debt is cancelled and that group is eligible, or gives the cache back to the class's old group when a new group is cancelled for its own debt while another group of the class is active. Only a long packet under the lock can leave such a debt, and the model has no lock.
- Two queues with packets in one group. With a fourth queue the model did not finish: over 15.9 million states in 600 s with three queues in class 1, and over 10 million in 400 s with the queue of class 0 limited to one-cell packets (run model-3). The queue pointer and spent bits of a group with two active queues, and entries for the other half of a queue word, are therefore not exercised under the present load rules.
- Any latency between a command and the QM's next event for its queue, which may come in any later cycle.
- The middle stages of the write-back pipeline. ``WB_DIST`` = 2 keeps the entry made in the read cycle and the one written at the read's edge, the two cases that differ.

The port model found no fault in the write-through cache, the loads, the event times or the bypass. Under the earlier load rule it found that a load ahead of need could come one cycle after the choice needed it (run model-3 gives the trace). When a head event loaded a group of its class while that class chose another group that was not cached, the load was dropped, and its second cycle started no load ahead of need in that class, so the chosen group was read a cycle later and the port could lose a ready cycle.

Under the present rule that cycle is not lost in the model (run model-4). After a dropped load the class's choice finds its group one cycle sooner, and the broken model with the earlier rule fails that check on the trace of run model-3 with the two groups of class 1 exchanged. The check after a free read cycle now holds with no class excused, at the same 1,498,142 states. Under the earlier rule it excused the class of an S2 and of a load in its second cycle. In run model-3 the exclusion of the S2's class from loads ahead of need never decided, because in an S2 the class still chooses its cached group unless its own head event waits, and that head's load comes first. A broken model without that exclusion reached the same 1,502,750 states without an error there, and it was not rerun under the present rule.

The models found two faults in earlier revisions of this specification: the bypass was one entry short, and one event a cycle for one port overflowed the event buffer. Both stay as broken models in tests/cases/murphi/. Nineteen more broken models show that a check fails when one rule is dropped or changed:

- A choice that sees a head event only once it is applied, in all its views or in the port's class bits alone, a correction that waits without holding the port back, a port that is not ready while its choice needs a new round of groups (reported as a deadlock), a port that is ready whether or not its choice finds its group, and a choice that never takes a head's new group before its load (the earlier rule of Events).
- A grant, a head event or a correction that changes a cached group in the cache alone.
- A load without the bypass, a load that is always installed or never installed, and a loaded word without the head event's queue.
- A port that never loads a missing group, a head event that does not load its group on arrival, a load ahead of need before a waiting head's load, no load ahead of need beside an S2, a class that loads again in its own load's second cycle, and a class whose dropped load blocks its own load ahead of need (the earlier rule).

``make model-selftest`` checks that the verifier reports each one with its own error. Under the present checks the choice without the buffer in any view and the loads that are always or never installed are caught first by the two checks after a dropped load and after a free read cycle. Since the choice takes a new group before its load, the port that never loads is also caught first by the check after a free read cycle, and the head that does not load on arrival by the check of a head applied with the load of another group, and neither any longer by the check of a head's group at the choice. The port's class bits without the buffer and the port that is ready without its group were added so that the view check and the check of the cache in S2 each still have a broken model. No broken model fails the liveness property alone, because a stuck port is reported first as a deadlock.

The port model rests on these decisions:

- The reference takes a grant before the events of its own cycle, so a grant picked in E charges without a correction of E, as Events states.
- The check after a dropped load passes over a second cycle in which the port is ready or the read port goes to a correction or to an arriving head's load, because each of these comes before a load ahead of need.
- The check after an unpicked ready cycle takes only cycles in which the choice found its group, so that the broken model of a port ready without its group still fails the check of the cache in S2.
- The loads are checked at the end of each cycle on the state that the next choice reads, so the checks need no state of their own.
- The read register keeps only the half of the queue word in use. The head fields of a queue without a packet are left undefined, and so is the last stage of the write-back pipeline unless the read of the last cycle addresses its word.
- The QM sends a correction in any cycle after the last command of its packet, and a head event for a queue whose last command has left.
- No deadlock is checked as reachability of a grant from every state, not as a fairness proof, so a path on which ``port_ok`` stays low or the lane pick passes the port over is not a failure.

The models fix these choices, which the RTL follows:

- A port makes at most one write-back entry a cycle. A grant's S2, a correction's S2 and a head event never meet, so the priority among them in the RTL never decides. A load makes no entry.
- A macro read returns the word before a write at the same edge.
- The QM sends a packet's correction in the cycle in which it accepts the packet's last command.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``dqs_qs_in``
     - pin registers of the 8 status lanes at mid-north, and one relay stage toward each half of the row
   * - ``dqs_cmd_fifo`` (x4)
     - one partition's relay register, word credit counter and bypass, and the words that wait for credit in ``dqs_rf_64x64``
   * - ``dqs_dq_out``
     - the pin registers of the dequeue commands and of ``dq_credit`` at mid-north
   * - ``dqs_egress``
     - 16 egress credit counters and the pause registers, in port order along the south edge
   * - ``dqs_shaper`` (x16)
     - a token bucket per port
   * - ``dqs_axi``
     - AXI4-Lite slave on ``aclk``
   * - ``dqs_regs``
     - the top's registers on ``clk`` and the configuration bus to the partitions

Credits and flags
~~~~~~~~~~~~~~~~~

A grant is counted against its port's egress credit and shaper tokens when its command enters the FIFO's relay register (``take``). A pick in cycle P needs ``port_ok`` in cycle P-1, which the top sets from the counters of cycle P-2, and its command enters the relay register in cycle P+3. The counters of cycle t therefore lack the picks of cycles t-3 to t+1. The pick of t-3 is known exactly, since its ``take`` is high in t. The partition reports each pick on ``port_picked`` in the cycle after it, so the picks of t-2 and t-1 are known as well, and at most one of them was made, since a port is never picked in two cycles running. Of the picks of t and t+1 only those whose ``port_ok`` was high can exist, and at most one of them, none in t after a pick in t-1. The top counts these picks in flight (0 to 3). A pick that S2 cancels is counted until its ``take`` would have come. It sets ``port_ok`` while the egress credit exceeds that count, the shaper's whole tokens exceed it (or the shaper is off), and the command FIFO does not hold the partition's picks (see Command FIFO). No port is granted beyond its credit, and a port with a single credit is still served.

The bucket adds its rate in every cycle and is clamped at its depth plus the picks of t-2 and t-1, which are made and not yet charged (at most one). A pick lowers the tokens only three cycles after it is made, so without that margin the tokens that arrive meanwhile would be clamped away whenever the bucket is full. A port that has been idle has no pick under way, so its bucket stops at the depth, and since the flag requires the tokens to exceed the picks in flight, no burst exceeds the depth plus the tokens that the rate adds during the burst. The pick of cycle t itself is known only in t+1, so the clamp of cycle t leaves one more cell for it, and in t+1, when ``port_picked`` shows whether that pick was made, the tokens are held to the exact ceiling before the flag and the next level use them. That ceiling counts the pick of t-3 through its ``take``, so a pick that S2 cancelled keeps no room once the count of picks in flight no longer reserves it. Only picks that were made are reserved, so a port that waits for its lane beside busy ports keeps its tokens. The flag still reserves a possible pick in t or t+1, so a bucket needs room above that reservation. At 0.4214 cells per cycle beside three busy ports of its partition, a bucket of depth 4 reached 0.4181 to 0.4189 and one of depth 5 reached 0.4210 to 0.4214 (seeds 1 to 5, run bench-8), so the least depth is 5 (see the register map).

The QM returns one word of credit for partition j on ``dq_credit[j]``. A word leaves the FIFO (or its bypass) only while the word credit of that partition is above zero. The counter sits beside the FIFO control in the channel, where the FIFO decides in each cycle whether to send a word or read one ahead, and it takes each credit from the pin register at mid-north one cycle after the pins.

Command FIFO
~~~~~~~~~~~~

While a partition has word credit and no word waits, its commands go from the relay register straight to the pin register (the bypass). A word waits in the FIFO's macro only after the credit has run out. From then until the FIFO is empty again, every relay cycle that could hold a command is written to the macro, whether it holds one or not, and the words are read back in order, one in each cycle with credit. An empty word uses its cycle but no credit. Since empty cycles keep their place, the time at which each command reaches the pins depends only on the word credit, and the testbench can follow it from the pins.

The top holds the partition's picks (its four ``port_ok`` flags) while the waiting words, together with the relay cycles already open to picks, are more than four. A hold in cycle t stops the picks of cycle t+2, whose commands would reach the relay register in t+5. When the credit runs out for one cycle only, five words are written, they leave in the five cycles after the next, and the partition loses two cycles of picks. At most five words wait. A partition never keeps a lasting backlog, because the hold leaves the waiting words room to drain before new picks arrive.

A command is late, compared with the bypass, only when its relay cycle was written to the macro, that is when the word credit was zero in that cycle or earlier words still waited. It is then late by at least 2 cycles, and by at most 6 cycles plus the cycles without credit before it leaves. The exact timing follows from the pins by this rule, for partition j and cycles t of ``clk``:

- c(t) is 1 when ``dq_credit[j]`` is high in cycle t while ``qs_ready`` is high, and w(t) is 1 when ``dq_valid[2j]`` is high in cycle t.
- The word credit of cycle t is K(t), the sum of c up to cycle t-2 less the sum of w up to cycle t, both counted from the rise of ``qs_ready``.
- The FIFO's state in cycle t is the number n(t) of words held, a flag r(t) that a word was read in cycle t-1, and the holds h(t-1) to h(t-5).
- Relay cycle t is open when h(t-5) is 0. An open cycle is written as a word when n(t) > 0, r(t) = 1 or K(t) = 0. Otherwise its command, if there is one, takes the bypass and leaves in cycle t.
- A word is read in cycle t when n(t) > 0 and K(t+1) > 0. Its command, if there is one, leaves in cycle t+1.
- h(t) is 1 when n(t), plus one for a word written in t, plus the number of open cycles among t+1 to t+4, is more than 4.
- n(t+1) is n(t) plus the word written in t less the word read in t, and r(t+1) is 1 when a word was read in t.
- A command that leaves in cycle t is on the pins in cycle t+1. It was picked three cycles before its relay cycle.

When ``qs_ready`` rises, every FIFO holds five empty words, its holds of the last five cycles are all 1, and its word credit is zero. These five words take the first five cycles with credit.

Latency
~~~~~~~

A status event on the pins to the first command for its queue, on the far partition, with no contention and with credit:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - top pin register, relay stage
     - 2
   * - partition input register, event buffer (read by the S1 choice)
     - 2
   * - lane pick and S1, then S2 into the partition output register
     - 2
   * - top relay stage, then FIFO bypass into the pin register
     - 2
   * - total (limit 18)
     - 8

When the queue's group is not cached, the head event starts its load as it arrives, and the choice takes the loaded node in the load's second cycle, so the latency run measures these 8 cycles too.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every signal between the top and a partition leaves a register on one side and enters a register on the other, and the top's relay registers sit in the north strip right above the partition. This includes the configuration request (``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``), which the partition registers at its inputs before the decode and the read multiplexer of ``dqs_cfg``. An access therefore reaches the partition's registers one cycle after the top's hub sends it. The hub waits for ``cfg_ack``. Only the time at which a ``PORT_MODE`` write counts depends on the access time (see Cells and packets). We give each side about half of the cycle:

.. list-table::
   :header-rows: 1

   * - partition ports
     - budget at the partition's pins
   * - inputs ``evt_*``, ``port_ok``, ``pause``, ``cfg_*``, ``rst_n``
     - arrive 600 ps after the clock's mean arrival
   * - outputs ``cmd_*``, ``cfg_ack``, ``cfg_rdata``, ``port_picked``, ``ready``
     - needed 600 ps before the next edge (output delay 600 ps)

This leaves the partition 541 ps from an input pin to its first register after uncertainty, less the register's setup time, and 541 ps from a register to an output pin after uncertainty. The top's side gets the rest of the cycle for the clock-to-output of its register and the wire to the partition's north edge. For the relays this wire is short, since they sit right above the partition. The configuration request leaves one of two hubs in the north strip, each between the two partitions that it serves, so its wire is up to about 130 um, which the flow buffers well within the top's side. ``cfg_req`` is a one-cycle pulse for each access, and a hub starts no access to a partition until the partition's one-cycle ``cfg_ack`` for the previous one has arrived.

Clocks, resets and test
-----------------------

``clk`` (850 MHz) enters at mid-north and runs along the north strip to each partition's clock pin at the center of its north edge and to the top's register groups. The top's sinks are delayed to the partitions' internal insertion delay, so that skew across the boundary stays small. ``aclk`` (425 MHz) is divided from ``clk`` outside the block with its rising edges aligned, so the AXI slave and the registers are timed as one synchronous system. It enters on the west edge and is balanced to ``clk`` at the AXI registers.

``rst_n`` and ``arst_n`` are asserted and released asynchronously at the pins. Each passes through a two-stage synchronizer in its own domain, for assertion and release alike, and only the synchronizer's output drives the synchronous resets of the logic. A reset therefore acts two cycles after the pin falls, and every register sees it on the same edge, except the partition's class nodes, which see it one edge later (see Reset and initialization). ASAP7 scan flops have no reset pin, which is a further reason for synchronous resets.

Registers with a common enable sit behind clock gates (``dqs_clock_gate``, an ICG with its test enable on ``scan_en``). The design has full scan: 8 chains per partition and 4 in the top (three on ``clk`` and one on ``aclk``), each of at most 800 flops, none ending on a synchronizer stage. In shift mode both clocks run at 100 MHz with ``scan_en`` at 1.

Floorplan
---------

The outline is long and narrow, about 4.5:1, between the QM to the north and the egress pipe to the south. The first estimate is 500 x 112 um, and the outline is set from the first placement's area at RTL freeze.

- North strip (18.9 um, first planned at 12 um): the QM pins and their pin registers at mid-north, the status and command relay registers, the FIFO control and word credit counter of each partition above its FIFO, and the registers. AXI4-Lite pins on the west edge.
- Partition row: four partitions of about 114 x 93 um in one row, with channels of at most 12 um between them.
- Command FIFOs: each 8.36 x 28 um macro stands at the north end of the channel east of its partition, and FIFO 3 in an east margin as wide as a channel. With FIFOs 1 and 2 both in the middle channel, the wires of the lower one ran past the pins of the upper one and left 16 of the top's 18 router markers (top-route-clean-2). One FIFO to a channel routed clean (top-route-13).
- South strip (4.32 um, about 7 um in the plan): the egress pins in port order and their input buffers. The placer puts the shapers and most of the egress counters in the north strip instead, next to the FIFO charges and the partitions' ``port_ok`` and ``pause`` pins that they serve (run top-place-2).

Inside a partition each port owns a vertical slice, west to east in port order. Its queue macro sits on the south edge and its group macro above it, with their pins facing the slice's logic. The lane pick, the event filter and the command merge sit at the north center, where the top's buses arrive.

.. list-table:: Partition size (first estimate, before synthesis)
   :header-rows: 1

   * - part
     - figure
   * - logic
     - 24,000 cells, about 3,840 um2 at 0.16 um2 a cell, scan flops and about 5,000 hold buffers at the macro inputs included
   * - macros
     - 4 x 8.36 x 33.6 + 4 x 6.08 x 16.8 = 1,532 um2
   * - core at 52% starting utilization
     - (3,840 + 1,532) / 0.52 = 10,330 um2, or about 114 x 91 um

The synthesized partition of this revision (``WB_DIST`` = 4, run part-route-4) has 35,874 standard cells and 5,946 um2 of cell area with its 8 macros, against the 24,000 cells of the estimate. The area is close to the estimate's, 0.166 um2 a cell against 0.16, and the difference is in the count. The flow maps with Yosys's own techmap instead of ABC (``SYNTH_ARGS = -noabc``, which kept the adders fast in earlier runs), into two- and three-input cells, and keeps each port scheduler as its own module, so logic that ABC would merge into complex gates stays as more, smaller cells. The estimate's 5,000 hold buffers come later, in the clock tree's repair, and the routed partition holds about 48,000 cells with them, the taps and the spare cells. The synthesized top of this revision (run top-route-8) has 16,442 standard cells of its own and about 2,060 um2 of cell area without its macros, against the 13,000 cells and 2,100 um2 of the estimate. The area matches, and the count is higher for the same reason as the partition's. The 16 shapers are 9,360 of these cells (585 each), the registers 1,902, the egress counters 1,379, the status input 1,164, the four FIFO controllers 1,968 and the command output 377.

The die height is the north strip, the partition and the south strip. The plan gave 12 + 93 + 7 = 112 um. At 12 um the buses past the west end of the second partition's pins overflowed the north strip in global routing by up to 80 tracks (run top-cts-1, top-grt-1), so the strip was made 18 um high. The east margin holds FIFO 3 and is as wide as a channel, against 3.5 um on the west side (top-route-13). With the partition of part-route-10 (125.5 x 102.9 um) and a south strip of 6.48 um the die was 552.96 x 127.44 um, or 70,469 um2 against the goal of 70,000 um2. A north strip of 17 um routed globally without overflow (top-grt-4) but left 61 markers in the strip after the detailed route's fourth pass, against 25 at 18 um (top-route-17). The south strip held only 46 um2 of cells, the egress pins' input buffers, so it is now 4.32 um. The partition of the present RTL is 125.712 x 103.140 um (run r5-7-2). With an 18 um north strip its die was 552.96 x 125.55 um, and the detailed route left 38 markers in the strip after pass 3 (top-route-18). The strip takes the 0.81 um that the area goal still allows, so the die is 552.96 x 126.36 um, 69,872 um2 (top-route-19).

Routing uses M1 to M6 in the partitions and M1 to M7 at the top. M8 and M9 carry the top's power mesh, which joins the partitions' M6 supply pins through M7 straps.

Spare cells
~~~~~~~~~~~

The class-7 change of the requirements is taken as an ECO on the routed partition, so every port slice carries a group of spare cells beside its class choice. The group is centered on the class state flops of its port (``class_active``, ``class_spent``, ``class_pointer`` and ``lock_valid`` of ``g_port[N].u_port``), and detailed placement legalizes it into the gaps around that point. Each group holds the same cells, all LVT like the partition's flops:

.. list-table::
   :header-rows: 1

   * - cell
     - per port
     - use in a small control change
   * - INVx1, INVx2
     - 8, 4
     - inversions, a mux select
   * - NAND2x1, NAND2x2, NOR2x1, NOR2x2
     - 10, 2, 10, 2
     - gating and enables
   * - AND2x2, OR2x2
     - 4, 4
     - forcing bits of a choice
   * - AOI21x1, OAI21x1, AOI22x1
     - 8, 8, 4
     - priority terms
   * - AO22x1
     - 6
     - a 2:1 mux, with an inverter for the select
   * - XOR2x1, XNOR2x1
     - 3, 3
     - compares
   * - BUFx2
     - 2
     - a buffer
   * - DFFHQNx1, DFFHQNx2
     - 6, 2
     - registered flags
   * - TIELOx1
     - 22
     - ties

That is 86 spare cells and 22 ties a port, 432 cells in the partition, or 1.2% of the partition's 37,000 synthesized cells and 0.9% of its 48,000 routed cells.

- Every spare input is tied low, four cells to a tie, and every output is left open. A spare is named after its port, function and number (``spare_p0_nand2_3``, ``spare_p2_dffx1_0``), a tie ``spare_pN_tielo_I`` and its net ``spare_pN_low_I``.
- The spare flops are plain DFFHQN and stay off the scan chains, as the ECO's own flops will. Their D pins are tied, but their clock pins are on ``clk``, because a tied clock pin leaves an unclocked register that the constraint checks reject. The tree therefore already reaches them.
- The cells are added after the chains are stitched and before detailed placement, and are fixed once legalized, so the clock tree, repairs and fill leave them in place. The gates with their ties and tie nets are also marked dont_touch. The flops are not, since the tree builder must move their clock pins to its leaves.
- Every spare must lie within 10 um of its port's class state centroid, or placement fails. The list of spares with their places is written with the placement reports.

Power
-----

Static IR drop is shared between the levels, since their drops add: 1.0% inside a partition and 2.0% for the top grid, at SS with each SRAM taken at 1.0 mW (an estimate, since the macros have no power view). The top grid is fed by bumps, each rail's bumps 50 um apart in both directions. The rows of bumps start at the middle of the north strip, where most of the top's cells are, and step south over the partitions (y = 116.9, 66.9 and 16.9 um on both rails). The VSS columns sit halfway between the VDD columns, 25 um from them, so that the pads of the two rails never overlap.

Each bump is taken as a 16 um square pad, which joins every M9 strap of its rail under it, three straps at the 5.6 um pitch. The sign-off configuration lists the points where the pad meets its straps, 1.8 um apart along each strap, 720 points for VDD and 713 for VSS. M9 is thin (0.4 ohm a square), so the pad's own spread matters. With one point per bump the routed top (top-route-12) read 3.20% on VDD and 3.05% on VSS. With the pads it read 2.66% and 2.48% (an estimate, run top-ir-3). The pad size is our assumption and must be confirmed against the package's bump map.

Each partition draws about 89 mA at SS (56 mW at 0.63 V, part-signoff-6) through its M6 supply pins, so the top's mesh carries about 0.36 A on each rail, far more than its own logic. M8 and M9 carry no signals, so their straps are 1.8 um wide and 1.0 um apart (5.6 um pitch for a pair), which is as wide as the rules allow without the wide-wire cut rules of 1.805 um. An IR estimate with analyze_power_grid on a placed top, with 56 mW on each partition's pins and 1.0 mW on each FIFO (run top-place-4, an estimate), put 77 mV on the partitions' pins with the first mesh (1.6 um straps 21.6 and 25 um apart) and 31 mV with this one. Most of the gain is on M8, which spreads the current of each column of feed points along the row.

The partitions' grid keeps a halo of 0.54 um, half of the rows' 1.08 um. pdngen draws no rail stack inside that halo, and with a halo as wide as the rows' the rail along the partitions' north edge was fed only in the channels.

In the strips, each M1/M2 rail joins the M7 straps of its net through a via stack under every third strap, one strap further along on each following rail. A rail then runs at most 16.2 um from a stack. Taking 15 mW for the top's own logic (an estimate, since a partition's 37,000 cells take about 10 mW at SS) spread over the north strip's 35 rails of each net, a rail carries about 1.2 uA per um. With the rails' 28 ohm per um (M1 and M2 together), the drop along a rail between two stacks is i r L^2 / 8, about 1.1 mV or 0.2% of 0.63 V, against 0.13 mV with a stack under every strap. The stacks that are left out free the M3 to M6 tracks under the north strip's buses (run top-route-9).

Class-7 override
----------------

The override is a change made after sign-off as an ECO of the routed partition. It is the behaviour of the ECO'd design only. The frozen RTL does not have it, and there class 7 is a DRR class like the others. Every other rule of this specification holds for both designs.

With the override, a nonempty class 7 wins its port over the DRR classes unless the port is locked mid-packet.

Waiting class 7
~~~~~~~~~~~~~~~

Class 7 of a port is waiting for a choice when both hold:

- The class is active as defined in Deficits: one of its queues has a visible cell that no earlier grant has claimed. A head event counts from the choices of cycle E+1 on, as in Events, so the override sees an event exactly when the DRR choice would.
- The class is not paused for that choice. A paused class 7 does not override, because egress could not take its cells.

Neither the class deficit nor the ``spent`` bit of class 7 takes part.

Choice
~~~~~~

- A port that is locked chooses its locked queue, whatever the class. A packet of another class is therefore finished to its last cell before class 7 is served, and class 7 is chosen at the first choice after that cell.
- A port that is not locked chooses class 7 whenever class 7 is waiting. Such a grant is an override grant.
- Otherwise the class is chosen by DRR among classes 0 to 6, as in Deficits. Class 7 is never a DRR candidate, so its ``spent`` bit is never read. The class pointer may still hold 7 (after a grant on class 6 that moves it on), and the round robin then finds class 0 first.
- Within class 7 the group and the queue are chosen by DRR, as in any class.
- In packet mode the first cell of a class-7 packet of several cells locks the port as any packet does, and the port serves it to its last cell.

Charges and pointers
~~~~~~~~~~~~~~~~~~~~

Every grant of class 7 is handled the same way, whether it was chosen by the override or belongs to a locked class-7 packet.

- The queue and group levels are charged as usual, with their quanta, ``spent`` and ``owed`` flags, new rounds and pointer moves as in Deficits.
- The class level is left alone. Class 7's deficit is not charged and receives no quantum, no class ``spent`` bit changes, the class pointer stays, and no new class round starts. The DRR among classes 0 to 6 therefore resumes where it stood when class 7 is no longer waiting.
- A correction for a class-7 queue credits the queue and group deficits only.
- Class 7's class deficit, ``owed`` flag and ``spent`` bit therefore keep their reset values (0, clear, clear), and ``CLASS_Q[k][7]`` has no effect.
- A class-7 choice whose queue or group is still in debt after its quantum is not granted and leaves its slot unused, as in Deficits. Class 7 is chosen again at the next choice, where the node in debt is spent.

Pause, credit and shaper
~~~~~~~~~~~~~~~~~~~~~~~~

- Pause of class 7 follows the interface specification (Egress). While class 7 is paused the port serves classes 0 to 6 by DRR, and from the first choice that no longer sees the pause, class 7 overrides again. A pause raised during a locked class-7 packet takes effect at the end of the packet, as for any class.
- ``port_ok`` holds back the whole port, class 7 included, so egress credit, the shaper and the FIFO space apply to class 7 as before and class-7 grants count against them. The first choice after ``port_ok`` returns takes class 7 if it is waiting then.

A class 7 that stays waiting takes every grant of its port, and classes 0 to 6 of that port get none until class 7 is empty or paused. The override has no rate limit of its own.

Class 7 turns nonempty often under the override, and each time its choice needs the group of the arriving head. When the port is not ready as the head arrives, the head starts the load of its group and the choice takes the loaded node in the load's second cycle, so the override costs no slot. When the port is ready and not picked as the head arrives, the group of a class 7 that turns nonempty is cached or a new group, and the choice takes a new group before its load (see Events), which costs no slot either. Such a new group is the only active group of class 7, so it stays cached after its first grant, also when that grant spends it and the class chooses it again in a new round of groups (see Grant loop). The workload run with the override gives 6.800 G cells/s on seeds 1 to 12 (run loads-1).

Where the override meets other updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a head event that makes class 7 active leaves ``dqs_evt_in`` in cycle E
     - choices of cycle E do not see it and may take a DRR class, choices from E+1 on take class 7
   * - an override grant while every waiting class of 0 to 6 is spent
     - no class round starts and the ``spent`` bits stay. The round starts at the next DRR choice, if it is still due then
   * - an override grant that starts a new round at its group or queue level
     - the round takes place at that level as in Deficits, and the class level is unchanged
   * - a correction and a grant on one class-7 queue
     - both are applied, with the credit once, to the queue and group deficits. The class deficit is unchanged
   * - class 7 becomes waiting while the port is locked on another class
     - the locked packet is finished, then class 7 is chosen
   * - class 7 is paused while grants of class 7 are in flight
     - grants already picked are made and their commands sent
   * - the grant of class 7's last visible cell
     - the next choice is a DRR choice among classes 0 to 6 from the unchanged class pointer and ``spent`` bits

Port scheduler
~~~~~~~~~~~~~~

The override changes the S1 class choice, the S2 class-level update and the class credit of a correction in ``dqs_port_sched``. The S1 choice takes class 7 when it is in the waiting set of classes and the port is not locked. The S2 of a class-7 grant keeps class 7's deficit and ``owed`` flag, the class ``spent`` bits and the class pointer, and takes the active bit of class 7 from the grant as before. A correction for a class-7 queue leaves the class deficit. The readiness for the lane pick, the group loads and prefetch, the write-back pipeline and the event timing stay as they are, since the class-7 choice is made by the same logic as any other.

The ECO's RTL is the frozen RTL with the patch ``eco/class7.patch``, which changes only ``dqs_port_sched``:

- ``class7_waiting`` is bit 7 of ``waiting_classes``, so it follows ``class_seen`` and ``pause`` exactly as the DRR classes do. While it is set, ``class_choice`` is 7, and ``choice_class`` still gives the locked queue first.
- The round robin over the classes is unchanged. It decides only while class 7 is not waiting, and class 7 is then not in its request, so it never picks class 7 and needs no mask.
- In S2, ``s2_class7`` (bit 7 of ``class_bit``) keeps ``class_pointer`` and keeps class 7 out of ``class_spent_granted``. Class 7 is therefore never spent, so while it waits it is eligible, ``class_round`` is low, and an override grant clears no class ``spent`` bits.
- The deficit and ``owed`` flops of class 7 load their reset values whenever the class node is written. This covers the charge of a grant and the credit of a correction. Since class 7 is never ``owed``, it never receives a class quantum or cancels a grant for class debt.

On the routed partition the change is made by rewiring spare gates only, with no spare flop and no new cell (run part-eco-1). Synthesis spread the class choice over the gates that read it, so the ECO masks the waiting bits of classes 0 to 6, and ``class_round`` where the choice reads it, with ``class7_waiting``, and holds ``class_pointer`` and ``class_spent[7]`` in front of their flops. This takes 24 to 31 of the 78 spare gates of a port, which are swapped in place to their SLVT twins, and the D inputs of class 7's 19 deficit and ``owed`` flops are tied low. A net that the ECO's route takes up again whole can come out over the slew limit, so after the reroute rounds each such net gets a buffer in a free site, and setup is repaired by Vt swaps (one buffer, on a 101-pin net of port 1, in run part-eco-7).
