Debt 3: passes kept until the grant
===================================

On main at 2d18801 packet and pause miss the byte bound on seeds 1 to 4, because a pass that the port makes in a cancelled slot happens before the model makes it. debt-1 and debt-2 moved the passes into the grant and missed the cell and path limits. This attempt keeps the cancelled slot, applies its pass as before, and keeps the pass provisional until the port's next grant confirms it. An event that could change a kept pass makes the port undo the kept passes first, so that its next choice is made on the state that the model's grant will see. The specification's section Kept passes gives the rules.

Design
------

Each port has a record of ``PASSES`` entries, newest first, and the class ``spent`` bits from before its first pass. An entry holds a pass's path, the levels that took a quantum and those left in debt, a count, and the group and queue ``spent`` bits from before its first pass (29 bits). A cancelled S2 adds its pass, or merges it into an entry with the same path and quantum levels, so a lone node deep in debt takes one entry. The next S2 that sends a command clears the record.

- A head event drops the record when it makes a class active that is not paused, a group active in the class of a kept pass, or a queue active in a group that a kept pass went through. The same test against the choice of the event's own cycle drops that choice's pass, which does not see the event.
- A correction drops the record when its credit lifts above zero a node that a kept pass left in debt. The test runs in the correction's own S2, from the credited values that it already makes, and a choice made beside it is voided in its S2.
- A pause change on a class with a visible cell, and a profile write, drop the record.
- A dropped record is undone by an operation of the port like a correction, one pass per undo, newest entry first. The undo takes the quanta off with the correction's adders, sets the ``owed`` bits again and restores the saved ``spent`` bits in the cache or in the group word. The port is held back from the lane pick until the record is empty.
- A full record confirms its passes when a pass fits no entry, and starts again. From there the port can part from the model, as main does.

We apply a pass at once and keep what undoes it, rather than holding the pass back and writing it at the grant. The choice then reads the same flops as on main, with no bypass of pending quanta on the way to the read addresses, and a confirmation writes nothing, so the port's one write slot is never short at a grant. The cost moves to the undo, which only a dropped record needs. The other hard cases fall out of this:

- Several levels in debt at once are one pass with several quantum and debt bits, and one undo takes every level back.
- A port never cancels while locked, and the grant that locks it confirms the record, so a locked port has no kept pass.
- A reset clears the record, and the walker makes no S2.

The addresses of corrections, undos and node reads are chosen among themselves from flops and inputs, and meet the choice only in the last multiplexer before the macros. With the undo added to main's chain of read selects instead, the port scheduler's read addresses came to 1,680 and 1,767 ps after repair (count below), against 1,571 and 1,487 ps in this form. The hold is one term of ``ready`` made from flops. S2 gains the void term, and the class flops and the write-back entry gain the undo's fields.

We traced the work in copies of the RTL and the model that printed every S2, every undo and every attempt of the model's grant loop, and counted the entries in use (not committed). The counts below come from such copies of c1b002b, whose runs match the final RTL's on every seed, with 16 and with 3 entries:

.. list-table:: Record use, seeds 1 to 4
   :header-rows: 1

   * - 
     - packet
     - pause
   * - most entries in use, 16 entries
     - 4, 4, 3, 4
     - 12, 15, 9, 10
   * - records that fill, 3 entries
     - 3, 1, 0, 1
     - 301, 299, 284, 304
   * - records dropped, 3 entries
     - 32, 36, 34, 32
     - 380, 394, 383, 382
   * - undos, 3 entries
     - 43, 45, 44, 42
     - 964, 982, 954, 936
   * - S2 voided by a lifting credit, 3 entries
     - 11, 8, 4, 11
     - 2, 0, 0, 1

With 16 entries no record filled, and packet and pause both passed on seeds 1 to 4 with no byte gap. The pause run's 4,000-byte and 16,384-byte packets leave several classes and groups in debt at once, and a record then holds up to 15 different passes before the grant. With 3 entries the packet run fills a record five times in four seeds without a miss, while the pause run fills one about 300 times a run and misses.

Results
-------

The 11 runs of ``tests/run_bench.sh`` on main and on this change (4b05526, ``PASSES`` = 3), built as the script builds them but with two threads, on ``+seed=1`` to ``+seed=8``:

.. list-table::
   :header-rows: 1

   * - 
     - main
     - debt-3
   * - runs passing, seeds 1 to 4
     - 8, 8, 8, 8
     - 9, 9, 9, 9
   * - packet, largest byte gap (failed checks)
     - 2,048 (109), 1,536 (10), 1,536 (36), 2,048 (233)
     - 0, 0, 0, 0 (pass)
   * - pause
     - 4,096 (526), 4,160 (987), 4,160 (227), 4,096 (196)
     - 5,751 (1,057), 4,160 (1,026), 5,632 (1,317), 5,632 (1,661)
   * - core_reset
     - 1,600 (278), 1,536 (292), 2,304 (287), 1,536 (237)
     - 1,600 (203), 2,048 (247), 1,600 (278), 1,600 (149)
   * - runs passing, seeds 5 to 8
     - 8, 8, 8, 8
     - 9, 9, 9, 9
   * - packet, seeds 5 to 8
     - 2,560 (136), 2,048 (151), 2,048 (284), 2,560 (158)
     - 0, 0, 0, 0 (pass)
   * - pause, seeds 5 to 8
     - 4,096 (674), 4,289 (1,218), 4,270 (474), 4,096 (311)
     - 4,294 (1,297), 5,632 (1,296), 4,270 (1,525), 4,192 (568)
   * - core_reset, seeds 5 to 8
     - 1,600 (333), 1,792 (285), 2,304 (313), 2,048 (168)
     - 1,536 (329), 1,600 (195), 1,600 (303), 1,600 (194)
   * - workload throughput, seeds 1 to 4
     - 6.800, 6.800, 6.799, 6.800 G cells/s
     - 6.800, 6.800, 6.799, 6.800 G cells/s
   * - status event to command (latency)
     - 10 cycles
     - 10 cycles
   * - packet run, grants per cycle and port, mean (range), seeds 1 to 4
     - 0.431 (0.420 to 0.439), 0.432, 0.432, 0.430
     - 0.428 (0.419 to 0.433), 0.426, 0.427, 0.426
   * - packet run, mean, seeds 5 to 8
     - 0.432, 0.431, 0.430, 0.431
     - 0.428, 0.426, 0.426, 0.428
   * - partition cells, flops (Yosys, ABC, RVT SS)
     - 25,741, 5,002
     - 29,295 (+13.8%), 5,442
   * - one port scheduler, cells, flops
     - 5,621, 1,011
     - 6,452, 1,121
   * - flops to the queue macro's read address (unbuffered)
     - 1,590 ps
     - 1,571 ps
   * - flops to the group macro's read address (unbuffered)
     - 1,598 ps
     - 1,487 ps
   * - the same two paths after ``repair_design`` (fanout 16)
     - 1,510, 1,514 ps
     - 1,571, 1,487 ps
   * - worst path to a register, unbuffered and after repair
     - 2,606, 2,064 ps
     - 2,484, 2,127 ps

The cells come from ``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc -D 1176`` on the RVT SS libraries with the macros as black boxes (``chformal -remove`` for the port scheduler alone, so that its netlist can be timed). This count gives main 25,741 cells where debt-2's gave 26,131, so the change is compared with 25,741. The path delays come from OpenSTA on the port scheduler's netlist with the macros' Liberty views and an ideal clock, unbuffered, and from OpenROAD's ``repair_design`` at a fanout limit of 16 without placement. ABC moves them by about 100 ps from one netlist to the next, in either direction: states of this change that differ only in how the undo's read is selected timed at 1,607 to 1,709 ps (queue) and 1,610 to 1,767 ps (group) after repair, and the final one is shorter than main on the group address. On these paths the change adds one term to ``ready``, made from flops, and the choice between two flop-fed addresses ahead of the last multiplexer.

The 44 runs of seeds 1 to 4 were repeated with Verilator's ``--assert``. No assertion fired, and every run kept its verdict and its count of failed checks. ``make xprop`` passes. Seeds 5 to 8 were run once at the end on both builds, and no step of the work used them.

With ``PASSES`` = 8, which changes only the parameter, packet passes on seeds 1 to 8, pause passes on seeds 1 to 4 and 6 to 8 and misses on seed 5 (4,402 bytes, 272 failed checks), and core_reset keeps the figures above (the other eight runs were not repeated). One port scheduler then maps to 7,306 cells and 1,271 flops, and the partition to 32,630 cells (+26.8%) and 6,042 flops.

What remains
------------

- pause still misses, and by more than on main. Its records need up to 15 entries, and a record that fills confirms its passes early, as main does, so the port parts from the model again. The 29-bit entry is what limits it: with 8 entries the partition has 32,630 cells (+26.8%) and 6,042 flops, beyond both limits, and pause still misses on seed 5. A smaller entry would have to give up the saved ``spent`` bits (12 of its 29 bits), which the undo of a pass that started a round needs.
- A port in packet mode makes 0.426 to 0.428 grants per cycle on seeds 1 to 8, against 0.430 to 0.432 on main, about 1% below the limit. Every pass of the model still costs the port a slot, as on main. On seed 1 the port also holds for 43 undos, voids 11 S2 and makes the undone passes again. That does not account for the whole difference, and the rest comes from the different order of grants, which we did not trace further. In a copy with every drop switched off, the port behaves exactly as on main (packet misses with main's counts and runs at 0.431 and 0.432 on seeds 1 and 2), so the record itself costs no grants, and the loss comes with following the model.
- core_reset still misses, for the cause outside the debt that debt-2 describes (the packet-mode write after the core reset).
- After repair the queue address is 61 ps later than on main and the group address 27 ps earlier, and the worst path to a register 63 ps later, all within ABC's spread. The change has not been placed or repaired in the flow.
- A write of a class or group quantum register, or of the quantum table, while passes are kept is not detected, and an undo then takes off the new quantum. No bench run writes them in traffic.
- The class-7 ECO's patch no longer applies (``make eco-rtl``: hunk 4 of 5 fails, on the class ``spent`` update that the undo now shares). The ECO's bench was not run.
- The Murphi port model has no record, undo or voided S2, and the change has not been through the design review.

Decision
--------

The change stays within the cell and flop limits (29,295 cells, +13.8%, and 5,442 flops), keeps workload at 6.8 G cells/s and latency at 10 cycles, passes ``make xprop``, and makes packet pass with no byte gap on seeds 1 to 8. It misses the packet-mode grant rate by about 1% and leaves pause failing, worse than on main, and the class-7 patch no longer applies to it. With 8 entries pause passes on seven of the eight seeds, at a size beyond the limits. It is not taken into the RTL. This is the third attempt at the debt cause, after debt-1 and debt-2, and packet, pause and core_reset stay listed with their best figures.
