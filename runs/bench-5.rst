Bench 5: a PORT_MODE write in the model from the pick that it counts from
=========================================================================

The interface specification counts a ``PORT_MODE`` write for every pick from cycle B-5 on, where B is the first cycle of its OKAY response on ``axi_bvalid``, so that without a FIFO backlog the first command under the new mode is on ``dq_*`` in cycle B-1. The testbench's model took the new mode when the bench saw the response in B. By then it had already granted the word that was on the pins in B-1 under the old mode, so it missed the lock of that command. debt-4 found this when its design variant failed core_reset on the byte bound from that grant on.

From the pins alone the bench cannot know in B-1 that a response will rise in B. The checker therefore makes the model's grants for a word one cycle after the word was on the pins, once that cycle's write responses are seen, and the model takes a write's mode from the pick that the rule names. The checks on the design's own commands stay in the cycle of the word, and the class-7 override's check takes its conditions from that cycle too. Each cycle takes the write responses before a fall of ``qs_ready`` clears the model, so a write answered OKAY in the first cycle with ``qs_ready`` low now counts for the words before the reset, which it did not before (no run reached that case).

A new phase at the end of core_reset checks the rule itself. Ports 5 and 6 hold packets of 2 to 4 cells in four queues of class 0 and four of class 1, and each class is unpaused in one cycle of four, so in cell mode every pick takes the other class and only a lock keeps a port on its queue. Port 6 runs one cycle behind port 5, so each of 24 writes in traffic meets one port in the cycle before it counts (M-1) and the other in its first cycle (M). Every grant of both ports must be the model's, and the run fails if neither M-1 nor M showed the mode.

What was run: ``bash tests/run_bench.sh`` and ``DESIGN=designs/dqs_top_eco.json bash tests/run_bench.sh`` after ``make eco-rtl``, on 301d169's RTL with the old and the new testbench, seeds 1 to 4 (seeds 2 to 4 by starting the binary with ``+seed=N``). The mutants were copies of ``rtl/dqs_part.sv`` outside the repository.

.. list-table::
   :header-rows: 1

   * - input
     - old testbench
     - new testbench
   * - 301d169, core_reset, main list, checks failed on seeds 1 to 4
     - 68, 28, 138, 36
     - 68, 28, pass, 36; the new phase showed the mode in 10 picks at M-1 and 14 at M on seed 1
   * - 301d169, core_reset, ECO list
     - 25, 42, 65, 54
     - 25, 35, 65, 54
   * - 301d169, the other runs, both lists
     - packet, pause and drr fail, the other 8 pass
     - the same, with the same counts
   * - mutant, PORT_MODE through one more flop (counts from B-4)
     - 
     - core_reset fails on seeds 1 to 4 (588, 684, 612 and 576 checks), e.g. ``port 6 took the other mode at its pick in cycle 4852, with a PORT_MODE write counting from pick 4852``
   * - mutant, PORT_MODE taken from the held configuration write (counts from B-6)
     - 
     - core_reset fails on seeds 1 to 4 (609, 482, 579 and 453 checks)
   * - debt-4's final version (on 81279b5), core_reset
     - fails on seed 2 of the main list and seeds 1, 2 and 4 of the ECO's
     - passes on seeds 1 to 4 of both lists, as does every other run

The remaining core_reset misses on 301d169 are the byte bound of the debt cause and idle lanes beside ports in packet mode (seed 1: queue 0x81e, 1,536 bytes against the model's 0 in cycle 1179, and port 10 from cycle 3040). Messages from the model comparison now name the cycle after the word (1179 for 1178), and the count of grants compared after a drain is one lower, since the last word is granted a cycle later.

Weaknesses seen and not mended:

- The model moves the class pointer by the pause that its pick saw, while the specification takes the pause on the pins one cycle later. The new phase keeps its pauses on until its queues are empty for this reason.
- The checker's own lock check takes ``PORT_MODE`` from the bench's writes and not from the pins, enforces locks only 64 cycles after a change and only from first cells, and counts a write answered SLVERR.
- No run writes ``PORT_MODE`` while commands wait in the command FIFO or so that a core reset catches the write.
- ``tests/run_bench.sh`` runs seed 1 only.
