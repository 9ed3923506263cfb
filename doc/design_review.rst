Design review
=============

The plan was reviewed before design work, from three sides: ordinary operation, limits with errors and mode changes, and the budgets. A second review of the plan followed, and a third one of the revised plan (the two-cycle grant loop and the round-based DRR rule). Each review worked concrete cases through the plan, and each finding below was fixed in the specification or is stated there as a limit. The last column names the testbench run (``+test=NAME``) or the flow run that covers it.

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
     - A node keeps its unspent deficit while it waits, and receives a new quantum only after a new round, which starts when no visible child has unspent deficit. The rate limit of one queue (DR-3) still bounds what any scheduler can give it.
     - ``fairness`` (ratio printed)
   * - R2-2
     - A grant's write-back of a group or queue node is still in flight when a head event for that node arrives and is written. The older write-back then restores the old bits, and the queue is never served again.
     - high
     - An event is merged into every write-back in flight for its node, as well as written itself.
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
