FIFO 1: command timing that the model can follow, and the registered configuration request
===========================================================================================

Command FIFO
------------

The model makes each grant when the design's command reaches the pins, less ``GRANT_DEPTH``, so it is exact only for commands that take the FIFO bypass. As built, the FIFO kept any backlog for as long as the partition kept picking. In the workload run on seed 3, partition 1 ran short of word credit once, and 4,841 of its words then went through the macro, each 2 cycles late::

    BENCH FAIL cycle 3796: queue 0x48b served 1088 bytes, the model 2624 (bound 1280)

In the order run, which starves credit, almost every word went through the macro and waited up to 237 cycles.

Holding the partition's picks while the macro holds a word drains a backlog as soon as credit returns, but it is not enough for the model. When the credit runs out, up to five picks are already on their way, and the pins do not show in which cycles they reached the FIFO, so their pick cycles cannot be recovered. The FIFO now writes every relay cycle that could hold a command to the macro, empty or not, for as long as it holds a word, and reads the words back in order, one in each cycle with credit. The top holds the picks while the words held and the relay cycles already open to picks are more than four. Each command's pick cycle then follows from ``dq_credit`` and the commands on the pins. The specification gives the rule in its Command FIFO section, and the model needs it to take its grant time and the events and pause that it sees.

A first version held the picks from the first cycle without credit until five fixed words had drained. It cost 7 cycles of picks for every shortage (workload on seed 3: 6.795 G cells/s), so the hold now ends as soon as the waiting words can drain before new picks arrive. A shortage of one cycle then costs two cycles of picks, and the workload run on seed 3 kept its grant rate (7.998 grants per cycle, as before).

The bench in tb/ and model/ is unchanged. To check the rule, a copy of the bench outside the repository followed the FIFO from the pins, made each grant at the pick cycle it gave, and compared every grant with the model one by one on all 16 ports. It placed every command (no word that the rule could not place) in all 44 runs, and workload and order matched the model grant for grant on seeds 1 to 4, as did order with 15% credit on seed 1. The same copy with the pick cycle taken as the pin cycle less 4 failed at once (``port 2 granted queue 0x201 where the model grants queue 0x208``). The FIFO's new assertion (a command reaches the relay only in a cycle open to picks, and at most five words wait) did not fire with ``--assert`` in workload, order, core_reset and registers on seeds 1 and 3, and fired when the open cycle was taken one cycle early.

.. list-table:: Bench, seeds 1 to 4 (``tests/run_bench.sh`` for seed 1, its binary with ``+seed=N`` for the others)
   :header-rows: 1

   * - 
     - as built (5e22b69)
     - FIFO and configuration register
     - same, model following the pins
   * - runs passing
     - 7, 7, 6, 7 of 11
     - 7, 7, 7, 7 of 11
     - 8, 8, 8, 8 of 11
   * - workload, G cells/s
     - 6.799, 6.799, 6.798, 6.799
     - 6.800, 6.800, 6.799, 6.800
     - 6.800, 6.800, 6.799, 6.800
   * - workload byte gap
     - 0, 0, 1,536, 0 bytes
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - workload words through the macro
     - 0, 0, 4,841, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - order byte gap
     - 2,112, 2,304, 2,368, 2,560 bytes
     - 1,792, 2,176, 1,792, 1,536 bytes
     - 0, 0, 0, 0
   * - order words through the macro, of all words
     - 5,416 of 5,429, 5,334 of 5,351, 5,313 of 5,328, 5,274 of 5,296
     - 5,296 of 5,340, 5,160 of 5,198, 5,243 of 5,307, 5,215 of 5,260
     - as left
   * - order, longest wait in the macro
     - 222, 220, 237, 237 cycles
     - 43, 45, 37, 36 cycles
     - as left
   * - order, words in its 3,000 cycles
     - 4,189, 4,175, 4,164, 4,175
     - 4,214, 4,130, 4,210, 4,185
     - as left

``signoff run --only lock,design,bench`` on both levels ends with the bench open, its four failing runs (packet, order, pause, core_reset) each under its row of the pending list, whose workload row is gone.

Packet, pause and core_reset still miss the bound in every column (packet 1,536 to 2,048 bytes, pause 4,096 to 4,160, core_reset 1,536 to 2,304 after the change), for the debt cause given in visibility-2. The configuration register moves every register write by one cycle, which changes these runs' traffic, so their gaps moved against the first column without a change of cause. The same holds for workload on seed 3, which no longer runs short of credit. With the FIFO change alone (commit ddfeca2) it did, stored 5 words for 2 cycles each, and ran at 6.798 G cells/s with no byte gap.

The bench has a QM credit knob (the QM's ``credit_percent``, ``execute_percent`` and ``buffer_words``) but no plusarg for it, so the same copy of the bench read them from plusargs. These runs were made on the final RTL and, for the first column, on 5e22b69:

.. list-table:: A QM that withholds credit more often, seeds 1 to 4
   :header-rows: 1

   * - run
     - as built
     - FIFO and configuration register
     - same, model following the pins
   * - order, credit 15%: words in 3,000 cycles
     - 1,808, 1,745, 1,789, 1,850
     - 1,848, 1,818, 1,843, 1,812
     - as left
   * - order, credit 15%: words through the macro
     - 2,982, 2,940, 2,949, 3,094
     - 2,964, 2,955, 2,968, 2,887
     - as left
   * - order, credit 15%: byte gap
     - 2,304, 2,048, 2,304, 2,304 bytes
     - 1,280, 1,536, 1,280, 1,536 bytes
     - 0, 0, 0, 0
   * - order, credit 15%, execution 30%: byte gap
     - 2,304, 2,048, 2,560, 3,072 bytes
     - 1,536, 1,280, 1,280, 1,536 bytes
     - 0, 0, 0, 0
   * - workload, credit 50%, 16 words: G cells/s
     - 3.407, 3.386, 3.408, 3.345
     - 3.352, 3.361, 3.406, 3.403
     - as left
   * - workload, credit 50%, 16 words: words through the macro
     - 17,015, 17,045, 17,030, 17,030
     - 16,213, 16,332, 16,486, 16,525
     - as left
   * - workload, credit 50%, 16 words: byte gap
     - 2,112, 2,304, 1,856, 2,560 bytes
     - 1,536, 1,600, 1,792, 1,792 bytes
     - 0, 0, 0, 0

With credit this short, throughput is set by the QM, and the hold costs at most 1.6% of it (workload at 50% credit on seed 1), while order at 15% gained on three seeds.

Configuration request
---------------------

The partition's sign-off (part-signoff-2) missed setup by 15.9 ps on 8 endpoints, from the ``cfg_addr`` inputs at their 600 ps budget through the read multiplexer of ``u_cfg`` to ``cfg_rdata`` and to the quantum clock-gate enables. The partition now registers ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at its inputs (23 flops), and ``cfg_ack`` and ``cfg_rdata`` already left from flops. In the synthesized partition (``make part-synth``) every ``cfg_addr``, ``cfg_wdata`` and ``cfg_write`` input drives only the D pin of its input flop, and ``cfg_req`` passes one AND gate (the synchronous reset) to its flop. An access takes one cycle more. ``dqs_regs`` waits for ``cfg_ack`` and starts no new access before it, and the registers run checks the node read's bound of 16 cycles from the write's response, which moves with the acknowledge. The registers and axi_reset runs pass on seeds 1 to 4, and ``make xprop`` and ``make xprop-selftest`` pass.

Not checked
-----------

- Placement, timing and sign-off of either level with these changes. The 15.9 ps miss is expected to go with the input register but stays in signoff/pending until a sign-off run shows it.
- Cell counts. The partition gains 23 flops, and each command FIFO one (five hold flags and a 3-bit count in place of its 7-bit count).
- The model and the bench in the repository, which do not yet follow the rule, so order still misses the bound there.
- The Murphi model of the QM link, whose command FIFO has no hold or empty words.
