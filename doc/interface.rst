Interface specification
=======================

This is what is seen at the ports and registers of ``dqs_top``. Every port but the AXI4-Lite slave is synchronous to ``clk``, and every input is sampled on the rising edge. Widths are in bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``aclk``
     - in
     - 1
     - AXI clock, 425 MHz, divided from ``clk`` with rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``arst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous
   * - ``qs_valid``, ``qs_qid``, ``qs_empty``, ``qs_eop``, ``qs_field``
     - in
     - 8, 96, 8, 8, 64
     - status events, 8 lanes (lane i in bits 12i+11:12i of ``qs_qid`` and 8i+7:8i of ``qs_field``)
   * - ``qs_ready``
     - out
     - 1
     - status events are accepted
   * - ``dq_valid``, ``dq_qid``, ``dq_len``, ``dq_eop``
     - out
     - 8, 96, 64, 8
     - dequeue commands, 8 lanes, packed like the status lanes
   * - ``dq_credit``
     - in
     - 4
     - one word of partition j's command stream freed at the QM
   * - ``eg_credit``
     - in
     - 16
     - one cell place freed at egress, per port
   * - ``eg_pause``
     - in
     - 128
     - bit 8p+c pauses class c of port p
   * - ``eg_ready``
     - out
     - 1
     - egress credits are counted
   * - ``axi_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, on ``aclk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 36, 36
     - scan shift enable and chains

Queue ids
---------

A queue id is 12 bits: port (11:8), class (7:5), group (4:3) and queue (2:0). Port p belongs to partition p/4. In the frozen design class 7 is the highest class number and has no priority over the others. The class-7 ECO gives it priority (see Class-7 override).

Status events
-------------

A status lane carries valid, queue id, ``empty``, ``eop`` and an 8-bit field.

.. list-table::
   :header-rows: 1

   * - empty
     - eop
     - field
     - meaning
   * - 0
     - 1
     - length
     - head event: the head packet is one cell of this length (0 means 256)
   * - 0
     - 0
     - K
     - head event: the head packet has a full head cell and K further cells (K from 1 to 255), the last of which ends it
   * - 1
     - 1
     - length
     - correction: the last cell of the queue's latest multi-cell packet held this length (0 means 256)
   * - 1
     - 0
     - any
     - ignored

The QM keeps to these rules:

- It makes only complete packets visible. It sends a head event when a queue turns nonempty and when it accepts the command for the last cell of a packet and the queue holds another packet. A queue that the scheduler has served to its last cell stays hidden until its next head event. There is no empty event.
- After the last cell of a multi-cell packet it sends the correction in the cycle in which it accepts that command, and the next head event of that queue in a later cycle.
- It sends at most one event per port in any two consecutive cycles, on any lane, and no head event for a queue whose head packet it has already reported and the scheduler has not yet served to its last cell.
- It sends no event while ``qs_ready`` is low. An event on the pins while ``qs_ready`` is low is dropped.

Dequeue commands
----------------

A command lane carries valid, queue id, the charged length (8 bits, 0 means 256) and ``eop``.

- Lanes 2j and 2j+1 carry partition j's commands as one ordered stream. A word is the two lanes of one cycle. The QM executes the commands of one word in lane order, lane 2j first.
- Every cell of a packet is commanded, the last included. A one-cell packet's command carries its true length. A longer packet's commands carry 0 (256), and the last one carries ``eop``. The QM dequeues its own head cell and does not rely on the charged length.
- The block holds a credit counter of free words at the QM for each partition. It counts up by one for each cycle with ``dq_credit[j]`` high and down by one for each word sent. A word is sent only while the count is above zero. ``dq_credit`` is registered at the pins, so a credit is counted one cycle after its cycle on the pins, and a word sent against it appears on ``dq_*`` three cycles after that cycle at the earliest. The counter is 8 bits wide, so the QM holds at most 255 words of credit for a partition. ``dq_credit`` is counted only while ``qs_ready`` is high.
- A pick is the decision that commands one cell of a port. Without a FIFO backlog, its command is on ``dq_*`` four cycles after the pick.
- Commands picked while a partition's word credit runs short wait in the block, at most five words of them, and reach the pins later than the others. When a command reaches the pins follows from ``dq_credit`` and the commands on the pins alone, by the rule in the section Command FIFO of the DRR dequeue scheduler specification. A partition makes progress with any number of words of credit from one up.

Egress
------

- ``eg_credit[p]`` high in a cycle returns one cell place of port p. A command for port p leaves the block only against a place, counted when the command enters its partition's FIFO. The counter is 8 bits wide, and ``eg_credit`` is counted only while ``eg_ready`` is high.
- ``eg_pause[8p+c]`` is a level. A pick of port p made from the fourth cycle after the pause is sampled chooses no cell of class c, unless the port is locked mid-packet on class c. Commands already picked, including those that wait in the command FIFO, are still sent, and a locked packet is finished first. While no word waits in its partition's command FIFO, a command of a paused class appears on ``dq_*`` at most 10 cycles after the pause is raised, unless the port is locked mid-packet on that class, in which case the packet's remaining cells follow.
- ``eg_ready`` rises with ``qs_ready``.

Class-7 override
----------------

This section holds for the design with the class-7 ECO only. The specification's section Class-7 override gives the rule inside the port, with its deficits and pointers.

Class 7 of port p is waiting in a pick when both hold:

- One of its queues holds a cell that was reported by a head event on the pins at least four cycles before the pick and that no earlier pick has commanded.
- ``eg_pause[8p+7]`` was low on the pins two cycles before the pick. A pick sees a change of any pause bit at this time, in the frozen design too, which lies within the bound given in Egress.

A pick of port p with class 7 waiting commands a cell of class 7, unless port p is locked mid-packet on another class. A locked packet is finished to its last cell, and the next pick takes class 7 if it is still waiting. In packet mode a class-7 packet of several cells locks its port as any packet does. When class 7 is not waiting, classes 0 to 6 share the port by DRR as in the frozen design, and the DRR continues from where it stood before the class-7 cells.

Egress credit and the shaper hold back every class of a port alike, and a class-7 command counts against them as any command. While class 7 is paused, classes 0 to 6 are served. A class 7 that stays waiting takes every command of its port, so egress must pause it for the other classes of the port to be served.

``CLASS_Q[k][7]`` can be written and read, and has no effect on the schedule.

Ready and restart
-----------------

``qs_ready`` and ``eg_ready`` are high while the core is ready: out of reset, and with every partition's node memory cleared. They fall at the second rising edge of ``clk`` after ``rst_n`` falls, and rise about 140 cycles after it rises.

When they rise, every credit counter of the block is zero. The QM then returns one word credit for each free word of its command buffer and reports the head packet of every nonempty queue again (at most 512 cycles on 8 lanes). Egress returns one credit for each free place of its buffer, and each place still in use returns its credit when its cell leaves. A packet that a core reset cut short at egress is not resumed. Before it reports the queues again, the QM executes or discards every command that it accepted before the reset.

AXI4-Lite slave
---------------

The slave serves one read and one write at a time, with 32-bit data. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the AXI domain is in reset and while the core is not ready. The slave samples the core's ready state at each rising edge of ``aclk``, so the ready outputs follow ``qs_ready`` up to one ``aclk`` cycle late. A write needs both its address and its data, in either order, and is answered with one response. A write counts as accepted from the first of its address and data to be taken. ``axi_wstrb`` is ignored, so every write writes the whole register. ``axi_awprot`` and ``axi_arprot`` are ignored.

Responses are OKAY, or SLVERR for an address that holds no register, for a write to a read-only register, and for a transfer that a core reset caught. A core reset ends every transfer under way: a transfer whose response rises on ``axi_bvalid`` or ``axi_rvalid`` no later than the first cycle in which ``qs_ready`` is low ends with its own response and read data, and every other transfer accepted before the core is ready again is answered SLVERR with zero read data. Without a wait for an earlier transfer, the response rises 6 cycles of ``clk`` after the ``aclk`` edge that takes a read of ``ID``, ``STATUS`` or ``DQ_CREDIT``, 8 cycles after it for ``SHAPE_RATE``, ``SHAPE_BURST`` and ``EG_CREDIT``, and 10 cycles after it for a partition register. A read of an unmapped address returns zero with SLVERR, and a read of a write-only register returns zero with OKAY. Address bits 1:0 are ignored. When a write and a read are both ready in one cycle, the write goes first.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Partition j's window starts at 0x800 + 0x200 j, and its registers are listed with their offsets.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x44515301
     - block identity
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - bit 0: core ready
   * - 0x100 + 8p
     - ``SHAPE_RATE[p]``
     - RW
     - 0
     - bits 15:0: tokens added per cycle, in 1/65536 cell. 0 turns the shaper of port p off. A shaper that is turned on starts with between zero and its depth of tokens.
   * - 0x104 + 8p
     - ``SHAPE_BURST[p]``
     - RW
     - 0x10
     - bits 7:0: bucket depth in cells, used as at least 5. A lowered depth cuts the tokens at once.
   * - 0x200 + 4p
     - ``EG_CREDIT[p]``
     - RO
     - 0
     - bits 7:0: egress credit counter of port p
   * - 0x240 + 4j
     - ``DQ_CREDIT[j]``
     - RO
     - 0
     - bits 7:0: word credit counter of partition j

.. list-table:: Partition registers (offsets in partition j's window)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000 + 4i
     - ``QTABLE[i]``
     - RW
     - 0x10
     - bits 7:0: queue quantum of profile i (0 to 15), in 64-byte units, used as at least 16
   * - 0x040 + 4(8k+c)
     - ``CLASS_Q[k][c]``
     - RW
     - 0x10
     - bits 7:0: quantum of class c of the partition's port k
   * - 0x0C0 + 4(8k+c)
     - ``GROUP_Q[k][c]``
     - RW
     - 0x10
     - bits 7:0: quantum of each group of class c of port k
   * - 0x140
     - ``PORT_MODE``
     - RW
     - 0
     - bit k: port k is in packet mode, for the picks from five cycles before the write's response (see below)
   * - 0x150
     - ``NODE_READ``
     - WO
     - 
     - bits 9:8 port k, bit 7 memory (0 queue nodes, 1 group nodes), bits 6:0 word. Starts a read of that node word.
   * - 0x154
     - ``NODE_DATA_LO``
     - RO
     - 0
     - bits 31:0 of the word last read. In a queue word they hold the queue whose bit 0 is clear.
   * - 0x158
     - ``NODE_DATA_HI``
     - RO
     - 0
     - bits 63:32 of the word last read
   * - 0x15C
     - ``NODE_STATUS``
     - RO
     - 0
     - bit 0: a node read is under way
   * - 0x160
     - ``PROFILE_SET``
     - WO
     - 
     - bits 9:8 port k, bits 7:0 queue within the port, bits 19:16 profile. Writes that queue's profile.

Bits that a table does not list read as zero.

A ``PORT_MODE`` write counts for every pick of the partition's ports from cycle B-5 on, where B is the first cycle of ``clk`` in which ``axi_bvalid`` is high with the write's OKAY response. Earlier picks use the old value. Without a FIFO backlog, the first command picked under the new value is therefore on ``dq_*`` in cycle B-1. A command that waits in the command FIFO reaches the pins later, and its pick cycle follows from the pins as Dequeue commands gives. A write whose response an AXI reset drops may take effect, at a time that the pins do not show.

A pick in packet mode that commands any cell of a packet but its last locks the port to that queue until the packet's last cell. Normally this is the packet's first cell. A packet that is part-way when packet mode comes on, with its first cells commanded in cell mode, locks the port at its next cell. When packet mode goes off, a locked packet is finished under its lock, and later picks serve the port by cell.

A node read returns the node word as the scheduler sees it, with every write-back in flight applied. Its data are valid once ``NODE_STATUS`` bit 0 is low, which is at most 16 cycles of ``clk`` after the first cycle of the write's response. A write to ``NODE_READ`` while a read is under way has no effect, and ``NODE_DATA_LO`` and ``NODE_DATA_HI`` hold the previous word until bit 0 of ``NODE_STATUS`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests on one resource
     - outcome
   * - a head event and a grant's write-back on one queue node
     - both take effect: the event's head fields and the grant's deficit are kept, whatever their order at the macro
   * - a correction and a grant on one queue
     - both charges are applied, the correction's credit once
   * - ``PROFILE_SET`` and a grant or event on one queue node
     - the profile is written and the other fields keep the grant's or event's values. Grants picked from the first cycle of the write's response on use the new profile, grants picked before the write is taken the old one, and grants in between either
   * - ``NODE_READ`` and a grant on one node
     - the read returns the node before or after the grant; the order is free
   * - a write to ``QTABLE``, ``CLASS_Q`` or ``GROUP_Q`` and a grant that uses it
     - grants picked from the first cycle of the write's response on use the new quantum, grants picked before the write is taken the old one, and grants in between either
   * - a write to ``PORT_MODE`` and the picks of its ports
     - picks from five cycles before the write's response on ``axi_bvalid`` use the new value, earlier picks the old one
   * - packet mode comes on while a packet of the port is part-way
     - the port locks at the packet's next cell and serves it to its last cell
   * - packet mode goes off while the port is locked
     - the lock holds until the end of the packet
   * - ``eg_credit[p]`` and a command for port p in one cycle
     - both count, and the counter changes by their difference
   * - ``dq_credit[j]`` and a word sent in one cycle
     - both count
   * - an AXI read and write of one register in one cycle
     - the write is done first, and the read returns the new value
   * - two events for one port in one cycle, or in two consecutive cycles
     - not allowed; the QM never sends them
   * - class 7 becomes waiting while its port is locked on another class (class-7 ECO)
     - the locked packet is finished first, then class 7 is commanded
   * - a pause of class 7 and the picks of class-7 cells already made (class-7 ECO)
     - the cells already picked are commanded, and later picks serve classes 0 to 6

Resets
------

Each reset pin may fall at any time and must stay low for at least three cycles of its own clock, so that its synchronized copy has reached the logic before the pin is released. The AXI slave's handshake outputs (``axi_bvalid``, ``axi_rvalid`` and the ready signals) fall with ``arst_n`` itself, as AXI asks, and stay low until the slave has left reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - resets the partitions, the FIFOs, all credit counters, the shapers and every register (to the values above). ``qs_ready`` and ``eg_ready`` fall, so no event is accepted. The AXI slave stops accepting new transfers, and answers SLVERR to every transfer whose response has not risen by the first cycle in which ``qs_ready`` is low. When ``rst_n`` is released, the walkers clear the node memories and the core becomes ready again.
   * - ``arst_n`` alone
     - resets the AXI slave. A transfer under way is dropped without a response. A write whose address and data were both taken may take effect or not, and one with only its address or its data taken has none, provided that the master holds its valid signals low while ``arst_n`` is low, as AXI requires. The handshake outputs fall with the pin itself, while the slave takes transfers on its synchronized reset, which follows two ``aclk`` edges later. A partition access that it had already started still completes, its response is discarded, and the next transfer waits for it. The registers and the core keep working.
   * - both
     - both of the above

A transfer on the first cycle after a reset ends follows the rules for ready: an AXI access in the first ``aclk`` cycle after ``arst_n`` ends is accepted if the core is ready, and a status event in the first cycle after the core becomes ready is accepted.
