Bench 3: a node read under a full grant and event load
======================================================

Cause
-----

A port starts a node read only in a cycle in which it is not ready for the lane pick and no head event arrives or waits. With all four ports of a partition busy, the lane pick takes ports 0 and 1 in one cycle and ports 2 and 3 in the next, so port 0 is in S1 every second cycle and in S2 in between. The S2 cycle is the only one left for the read. A head event every second cycle takes it away in either phase: an event that reaches the port in its S1 cycle waits behind the S2 in the next cycle, and one that reaches it in the S2 cycle arrives there. Up to 88afe6f nothing else made room for the read, and ``NODE_STATUS`` stayed busy for as long as the load lasted. From 8be0ec9 a waiting node read holds its port back from the lane pick, as a waiting profile write does.

The registers run had no case with this load, so it passed on both revisions.

Bench change
------------

The registers run now reads port 0's node words in the middle of such a load, driven from the pins only:

- Ports 0 to 3 hold one-cell packets on 32 queues each (classes 0 to 3, group 0, so that no group load is needed). Their classes are paused for 120 cycles, so that every queue is reported while no port can grant. After the pause each port has enough visible cells to be granted in every second cycle, and egress and the QM return credits without delay (shaper off).
- The QM model sends port 0's head events only in cycles of one parity (``event_parity``). An event on the pins in cycle t leaves the partition's event stage in t+3, and a pick in P is on the pins in P+4. Events on the pins 7 cycles ahead of port 0's commands (an odd distance) therefore reach the port in its pick cycle (offset 0), and with the other parity they reach it in the S2 cycle (offset 1). The parity is set from the cycle of port 0's last command, and both offsets are run.
- Before each read the bench checks over 40 cycles that port 0 was commanded and sent a head event at least 19 times, and that the events keep the intended distance from the commands.
- The read uses the existing ``node_read`` task, which fails when ``NODE_STATUS`` is still busy 16 cycles after the write to ``NODE_READ``. Offset 0 reads queue word 0x62 (queue 0x0c5, profile 9, a 3-cell packet reported while class 6 stays paused), and offset 1 reads group word 24 of the same class. Both values are known exactly. Port 0 is then paused for 30 cycles, which lets a read that never started finish before the next offset.

Results
-------

``bash tests/run_bench.sh`` with the RTL of 8be0ec9, and the same bench in a scratch checkout of 88afe6f, with ``+seed=2`` to ``+seed=4`` for the registers run. On 88afe6f both offsets fail::

    registers: node read at event offset 0, port 0 granted 20 times with 20 head events in 40 cycles
    BENCH FAIL cycle 24556: NODE_STATUS still shows a node read 16 cycles after NODE_READ
    BENCH FAIL cycle 24588: queue word 0x62 of port 0 reads 0x0048000000000000 under load, expected 0x0148000000000000
    registers: node read at event offset 1, port 0 granted 20 times with 20 head events in 40 cycles
    BENCH FAIL cycle 24786: NODE_STATUS still shows a node read 16 cycles after NODE_READ
    BENCH FAIL cycle 24818: group word 0x18 of port 0 reads 0x0148000000000000 under load, expected 0x0000000000000020
    4 checks failed

Each data line holds the word of the read before, which is still in ``NODE_DATA_LO`` and ``NODE_DATA_HI``. On 8be0ec9 the same lines read::

    registers: node read at event offset 0, port 0 granted 20 times with 20 head events in 40 cycles
    registers: node read at event offset 1, port 0 granted 20 times with 20 head events in 40 cycles
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - 
     - RTL of 88afe6f
     - RTL of 8be0ec9
   * - registers, seeds 1 to 4
     - fails, 4 checks on each seed
     - passes on each seed
   * - node read at offset 0 and 1
     - busy after 16 cycles, stale data
     - done within 16 cycles, words as expected
   * - runs passing with tests/run_bench.sh
     - 7 of 11
     - 8 of 11
   * - registers run time
     - 2.9 s
     - 2.5 s

On 8be0ec9 packet, pause and core_reset fail on the same first lines as before the change (cycles 2485, 654 and 517), and the 11 runs take about 8 s together, as before. ``signoff run signoff/dqs_top.toml --only lock,design,bench`` and the same on ``signoff/dqs_part.toml`` report the bench open on packet, pause and core_reset only, with 11 runs and no place where the bench reaches inside the design.

A scratch build of 88afe6f with a probe on port 0 of ``u_part0`` (not committed, since the bench must not reach inside the design) showed the events in the pick cycle at offset 0 and in the S2 cycle at offset 1. The read started 73 and 72 cycles after its request, in the first cycle after the pause had stopped port 0's picks.

The load check was made to fail twice on 8be0ec9 in scratch builds. With 2 queues per port instead of 32, port 0 was granted 10 times in 40 cycles. With the QM's parity inverted, the events kept the wrong distance from the commands. Both times the check failed at both offsets and the reads passed.

Not checked
-----------

- The ECO designs. Their file lists name the patched RTL copy, which make does not write on this branch. The registers run with ``+class7_override`` on the frozen RTL passes.
- Gate-level runs, coverage and mutants, which stay as signoff/pending lists them.
- The specification's Grant loop section lists what keeps a port from the lane pick and names a waiting profile write, but not a waiting node read. The Design review document has no row for this case either.
