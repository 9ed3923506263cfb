Mode 1: when a PORT_MODE write counts
=====================================

core_reset writes ``PORT_MODE`` of partitions 0 and 2 right after the core reset, while traffic runs, and on main it missed the per-queue byte bound on seeds 1 to 4 with 278, 292, 287 and 237 failed checks. debt-2 found that most of these misses start at the mode write and not at a debt. The interface specification said what a write does to a locked port, but not from which pick a write counts, nor what a packet that is part-way when packet mode comes on does. The design and the testbench's model had each chosen something different:

- Timing. The partition's ``PORT_MODE`` register takes the new value four cycles before the write's response on ``axi_bvalid``, and S2 read it directly, so the picks from five cycles before the response locked under the new mode. The model changed the mode when ``set_port_modes`` started the write (partition 2), about 15 cycles before the response, and after the task saw the response for the write held over the core reset (partition 0), a few cycles late.
- Part-way packets. The design locked at any cell but the last in packet mode, so a packet begun in cell mode locked the port at its next cell. The model locked only on a packet's first cell.

Both sides kept a locked packet's lock to its last cell when packet mode went off.

Rule
----

We wrote the rule into the interface specification (Register map, Where requests meet) and the DRR dequeue scheduler specification (Cells and packets, Reference model):

- A ``PORT_MODE`` write counts for the picks from cycle B-5 on, where B is the first cycle of its OKAY response on ``axi_bvalid``. Without a FIFO backlog, the first command picked under the new value is on ``dq_*`` in cycle B-1.
- A packet that is part-way when packet mode comes on locks the port at its next cell.
- When packet mode goes off, a locked packet is finished under its lock.

The response is the only point of the write that the pins show on every path. The time from the handshakes to the partition depends on a transfer already under way, but from ``dqs_axi``'s hand-off to ``dqs_regs`` on an ``aclk`` edge every step takes a fixed number of ``clk`` cycles, and the register changes four cycles before ``axi_bvalid`` rises. S2 reads the register, so the pick one cycle earlier is the first to lock under the new value. A user also expects a write to hold once it is answered, and by then the first command under the new mode has reached the pins. Locking at the next cell costs nothing, while a lock on first cells only would need a bit per queue to mark a begun packet, and the queue node has none to spare. Locking the rest of the packet also keeps it together at egress.

The rule takes the design's timing, so the RTL is unchanged and the frozen design keeps its database. We first wrote the rule at B-4 and registered the bit with the choice (one flop a port), but either value serves a user equally, and only the B-5 rule leaves the RTL as it is. The model deviated from the rule in the timing (the start of the write, or after its response) and in the part-way lock.

Change
------

- The testbench takes each ``PORT_MODE`` write's address and data from the AXI handshakes on the pins. At the first cycle of an OKAY response it schedules the model's new modes for the partition's picks from that cycle less ``MODE_LEAD`` = 5, and applies them at the pick cycle that the FIFO follower gives for each word.
- The model locks on any cell but the last in packet mode.

The run itself was not changed. It still writes ``PORT_MODE`` in traffic after the core reset.

A diagnostic copy of the bench (not committed) printed the register and the response on seed 1. The partition's register changes four cycles before ``axi_bvalid`` for all eight writes of the run, for example at cycle 1,035 for partition 2 with the response at 1,039. S2 in cycle 1,035 belongs to the pick of cycle 1,034, which is therefore the first to lock under the new mode. With the first version of the rule (B-4, with the flop), the model locked on a part-way packet 6, 10, 9 and 6 times on seeds 1 to 4, all between cycles 1,037 and 1,055, just after partition 2's write. One of them on seed 1 is port 11's packet on queue 0xb02, at its second cell of six, which debt-2 traced. A model that locks on first cells only failed core_reset there with 144, 347, 338 and 240 checks, so the comparison covers the part-way rule. The one-pick difference in timing is not judged on its own. On the frozen RTL the bench gives the same counts at B-4 and at B-5 (54, 255, 134 and 73 failed checks), because the debt misses below hide it.

Results
-------

The bench was built as ``tests/run_bench.sh`` builds it, with two threads, and the 11 runs were started with ``+seed=1`` to ``+seed=4``, on main (2d18801) and on this change (the bench at ``MODE_LEAD`` = 5 with the frozen RTL):

.. list-table::
   :header-rows: 1

   * - 
     - main
     - mode-1
   * - runs passing, seeds 1 to 4
     - 8, 8, 8, 8
     - 8, 8, 8, 8
   * - core_reset, largest byte gap (failed checks)
     - 1,600 (278), 1,536 (292), 2,304 (287), 1,536 (237)
     - 1,536 (54), 1,536 (255), 2,304 (134), 1,536 (73)
   * - packet
     - 2,048 (109), 1,536 (10), 1,536 (36), 2,048 (233)
     - the same
   * - pause
     - 4,096 (526), 4,160 (987), 4,160 (227), 4,096 (196)
     - the same
   * - workload throughput, latency
     - 6.800, 6.800, 6.799, 6.800 G cells/s, 10 cycles
     - the same

The figures of every run but core_reset are the same as on main, down to the cells commanded. On seed 1 core_reset ends with::

    BENCH FAIL cycle 517: queue 0x854 served 1536 bytes, the model 0 (bound 1280)
    24155 cells commanded, largest byte gap to the model 1536 (256 against its bound), 204 lane decisions judged
    54 checks failed


The RTL is unchanged, so ``make eco-rtl`` applies ``eco/class7.patch`` as before. The first version of the change (the flop and B-4) passed ``make xprop`` and its 44 runs under Verilator's ``--assert`` with no assertion fired. This version, with the bench alone changed, was not run with ``--assert``. The ECO's 12 runs on the patched copy (the files and plusargs of ``designs/dqs_top_eco.json``, built and started like the runs above, not through ``make eco-bench``) pass 9 of 12 on seeds 1 to 4. class7 passes, packet and pause keep the frozen design's counts, and core_reset fails 126, 119, 81 and 97 checks (largest gaps 1,792, 2,304, 1,856, 1,600 bytes) against 243, 204, 152 and 202 in eco-rtl-1.

What remains
------------

Every failed check of core_reset traced on the first version of the rule (B-4 with the flop, 54, 255, 196 and 44 failed checks) is a byte miss from the debt cause of debt-1 and debt-2. The final version was not traced port by port. A diagnostic copy printed each port's S2 with its cancels and each attempt of the model's grant loop, and for each port we took the first grant at which the design's cancelled choices or its grant differ from the model's attempts or grant:

.. list-table:: core_reset on the first version of the rule, misses by port
   :header-rows: 1

   * - seed
     - port
     - first difference
     - first miss
     - misses
   * - 1
     - 8, before the reset
     - cycle 234, cancels on 0x804 and 0x809 that the model makes at 251
     - 517, queue 0x854
     - 10
   * - 
     - 9
     - 1,652, a cancel on 0x910 where the model grants 0x90b
     - 1,986, queue 0x90c
     - 44
   * - 2
     - 9, before the reset
     - 408, a cancel on 0x90f
     - 592, queue 0x933
     - 9
   * - 
     - 2, 9, 8, 10
     - 1,088, 1,162, 1,390, 1,465, a cancel each (0x211, 0x919, 0x805, 0xa3c)
     - 1,178 to 1,677
     - 55, 65, 67, 59
   * - 3
     - 2, before the reset
     - 472, a cancel on 0x216
     - 678, queue 0x2b0
     - 6
   * - 
     - 2, 9, 11
     - 1,131, 1,313, 1,316, a cancel each (0x221, 0x90c, 0xb2d)
     - 1,316 to 1,543
     - 80, 59, 51
   * - 4
     - 0
     - 1,552, a cancel on 0x015
     - 1,822, queue 0x05d
     - 44

The core reset falls near cycle 870 and the core is ready again near 1,015 on every seed. On seed 1 the two writes after it are answered at cycles 1,023 and 1,039. On every seed the first difference after the reset comes 50 or more cycles after the last of them, at a cancelled choice in debt on a port in packet mode. None of the ports parts from the model at the mode write.

- core_reset, packet and pause still miss for the debt cause, and stay in the pending list.
- The counts of core_reset move with small changes in timing, because a cancelled slot makes the design and the model pass a node at different times. debt-2's diagnostic copy, which took the model's mode from the design's register and kept the first-cell lock, failed 127, 219, 184 and 135 checks, and the two sets of counts do not compare one to one.
- No bench run holds packet mode steady for 64 cycles over a packet that it found part-way, so the checker's own lock rule (no interleaving in a locked packet) judges only packets locked at their first cell.
