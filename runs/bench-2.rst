Bench 2: the model's grant at the pick cycle that the pins give
===============================================================

Cause
-----

The reference model made each grant when the design's command reached the pins, less a fixed depth of 4 cycles, and took the events and pause of that time. This is right only for commands that take the FIFO bypass. In the order run the QM returns word credit at 35%, so nearly every command waits in the command FIFO's macro and was judged against a view that was up to 45 cycles too new::

    BENCH FAIL cycle 2536: queue 0xd28 served 3904 bytes, the model 2368 (bound 1280)

Fix
---

The specification's Command FIFO section gives the FIFO's state and each word's relay cycle as a rule on ``dq_valid``, ``dq_credit`` and ``qs_ready``. The testbench now runs that rule for each partition (``tb/dqs_fifo_follower.sv``) and uses no signal inside the design.

- The follower starts at the rise of ``qs_ready`` with five empty words, five holds and no word credit, and takes the step of cycle t one cycle late, since a read in t depends on the word credit of t+1 and so on the word that reaches the pins in t+1.
- Every word on the pins gets its relay cycle and pick cycle P. A word where the rule sends none, or a command on one of the five empty words, fails as a FIFO timing mismatch.
- Events are queued per partition. Before the grants of a word, the model takes the events of the pins up to P-4 and the pause of the pins at P-2 for that partition's ports. Between words it takes the events up to the earliest pick cycle that a word still to come can have, less 4.
- The order run compares every grant on all 16 ports with the model, since its ports are in cell mode and unpaused.
- ``+credit_percent=N`` sets how often the QM returns a word credit in a cycle. The order run keeps its own 35%, with which 99% of its words already wait in the macro, so its entry in the list of runs is unchanged.

For a command that takes the bypass, the view is the same as before (events up to the pins less 8 cycles, pause less 6).

Results
-------

``bash tests/run_bench.sh`` for seed 1, and the binary it builds with ``+seed=N`` for seeds 2 to 4. The 11 runs take about 8 s together on seed 1.

.. list-table::
   :header-rows: 1

   * - 
     - before (f676d64)
     - after
   * - runs passing, seeds 1 to 4
     - 7, 7, 7, 7 of 11
     - 8, 8, 8, 8 of 11
   * - order byte gap
     - 1,792, 2,176, 1,792, 1,536 bytes
     - 0, 0, 0, 0
   * - order grants matched one by one
     - not compared
     - 10,559, 10,301, 10,531, 10,411
   * - order words late, of all words
     - 
     - 5,296 of 5,340, 5,160 of 5,198, 5,243 of 5,307, 5,215 of 5,260
   * - order longest wait behind the bypass
     - 
     - 43, 45, 37, 36 cycles
   * - workload, G cells/s and byte gap
     - 6.800, 6.800, 6.799, 6.800, no gap
     - the same
   * - packet, pause, core_reset byte gap
     - 2,048 to 4,160 bytes
     - the same

The follower placed every word in all 44 runs. Besides order, only core_reset stores words (14 late words on seed 1, up to 430 cycles late, when the QM's execution stalls behind the re-reported heads after a core reset). Order also passed with the credit at 15%, 50%, 70% and 85% on seeds 1 and 2, with waits of up to 93 cycles at 15%.

``signoff run signoff/dqs_top.toml --only lock,design,bench`` then reported ``nothing fails under the pending row dqs_*:bench:run/test=order: remove the row``, so we removed the row from signoff/pending. With the row removed, the same command on ``signoff/dqs_top.toml`` and ``signoff/dqs_part.toml`` ends with the bench open, and packet, pause and core_reset are its only failing runs.

Self-test of the follower
-------------------------

Scratch copies of the RTL with the command FIFO's hold condition changed were built with the new bench (not committed):

.. list-table::
   :header-rows: 1

   * - change in ``dqs_cmd_fifo``
     - result, seeds 1 to 4
   * - hold when the sum is above 3 (holds too often)
     - 2 or 3 of 11 pass. Order fails at once on grants compared one by one (``BENCH FAIL cycle 190: port 8 granted queue 0x840 where the model grants queue 0x808``), with byte gaps of 1,536 to 1,792 bytes
   * - hold when the sum is above 5 (holds too late), with the FIFO's assertion removed
     - 2 or 3 of 11 pass. Order fails on every seed with ``BENCH FAIL cycle 158: FIFO timing mismatch on partition 1: a word on the pins where the FIFO rule sends none``, and workload with byte gaps of 1,792 to 2,048 bytes
   * - hold when the sum is above 5, with the assertion kept
     - 0 of 11, the FIFO's own assertion stops every run
   * - open cycles counted over three cycles ahead instead of four
     - 0 of 11, the FIFO's own assertion stops every run

Where the specification is unclear
----------------------------------

- The pause seen by a pick. The specification's Reference model section gives the pause of the pins at P-5. The interface specification's Class-7 override section gives two cycles before the pick, and its Egress section requires every pick from the fourth cycle after the pause to obey it, which P-5 would break. The bench keeps P-2. A trial with P-5 gave the same 8 of 11 on seeds 1 to 4 but failed the class7 run without the override on seeds 2 to 4 (307, 398 and 1,166 failed checks), for example ``BENCH FAIL cycle 4002: port 1 granted queue 0x1fa where the model grants queue 0x121``. The Reference model section should say P-2.
- The rule gives no value of r at the rise of ``qs_ready``. The follower takes 0, since no word can be read before credit is counted.
- "Counted from the rise" leaves open whether the rise cycle itself counts. The follower counts the credit and the word of that cycle. The bench's QM can return a credit in it, and every run placed every word with this reading.

Not checked
-----------

- Gate-level runs. The gatesim rows of order in signoff/pending are left as they stand.
- The ECO's design files, which cannot build until make writes the patched RTL copy. They list the new bench file.
- The idle, pause and class-7 checks still skip a partition once its credit has run short, as before. The follower could judge them there too, but this was not done.
