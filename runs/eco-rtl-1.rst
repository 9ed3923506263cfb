ECO RTL 1: the class-7 override as a patch on the frozen RTL
===========================================================

The class-7 override (specification, Class-7 override) is the first change after the RTL freeze, so rtl/ stays as it is and the change is a patch, ``eco/class7.patch``, that ``make eco-rtl`` applies to a copy in build/eco_rtl/. The ECO's design files (``designs/dqs_top_eco.json``, ``designs/dqs_part_eco.json``) already read that copy. The patch changes ``dqs_port_sched`` only, and the section Port scheduler of the specification lists the signals.

Change
------

We kept the change to the class choice and the class-level update, and to what the spare cells beside the class state flops can hold:

- S1: ``class_choice`` is 7 while ``class7_waiting`` (bit 7 of ``waiting_classes``) is set. The lock still comes first through ``choice_class``.
- S2: ``s2_class7`` holds ``class_pointer`` and keeps class 7 out of ``class_spent_granted``.
- Class node 7: its deficit and ``owed`` flops load their reset values at every write.

The first version also masked class 7 out of the round robin's request, and then had to keep an override grant from starting a class round through ``s2_class_round``. Without the first mask neither is needed. The round robin decides only while class 7 is not waiting, so class 7 is never in its request. Class 7 is never spent, so while it waits it is eligible and ``class_round`` is low. Dropping both took the count from about 17 spare gates a port to 11, and spared a split of the ``pause[7]`` loads in the choice cone of the netlist. The bench gave the same verdicts and failure counts on the first version, on the version without the request mask, and on the final one. With the request mask but without the round term, class7 failed on seeds 1, 3 and 4.

``make eco-rtl`` stops when a hunk does not apply, and leaves no build/eco_rtl/. With one context line of the patch changed::

    patching file dqs_port_sched.sv
    Hunk #2 FAILED at 156.
    1 out of 5 hunks FAILED -- saving rejects to file dqs_port_sched.sv.rej
    eco-rtl: build/eco_logs/bad.patch does not apply cleanly to rtl/

Bench
-----

``make eco-bench`` (``DESIGN=designs/dqs_top_eco.json bash tests/run_bench.sh`` after ``make eco-rtl``) runs the twelve runs at seed 1. The same binaries ran seeds 2 to 4 with ``+seed=N``. Every run of the frozen design keeps its verdict, and class7 passes on all four seeds. The failure counts and printed lines of packet and pause are the same as the frozen design's.

.. list-table:: Failed checks per run, seeds 1 to 4
   :header-rows: 1

   * - run
     - frozen RTL, design.json
     - frozen RTL, ECO design file
     - patched RTL, ECO design file
   * - workload
     - pass
     - 5,494, 5,619, 5,559, 5,315
     - pass
   * - latency, fairness, events, order, axi_reset, registers, drr
     - pass
     - pass
     - pass
   * - packet
     - 109, 10, 36, 233
     - 109, 10, 36, 233
     - 109, 10, 36, 233
   * - pause
     - 526, 987, 227, 196
     - 526, 987, 227, 196
     - 526, 987, 227, 196
   * - core_reset
     - 278, 292, 287, 237
     - 2,605, 3,400, 3,337, 3,358
     - 243, 204, 152, 202
   * - class7
     - pass (the model's switch off)
     - 7,744, 7,274, 7,882, 7,065
     - pass
   * - total at seed 1
     - 8 of 11 (9 of 12 with class7)
     - 7 of 12
     - 9 of 12

The ECO design files turn on the model's switch ``class7_override`` in every run. The workload run carries class-7 traffic, so it fails on the frozen RTL with the switch on and passes on the patched RTL (6.783 G cells/s at seed 1). ``DESIGN=designs/dqs_part_eco.json`` builds the same bench on the same copy and gave the same 9 of 12 at seed 1.

The class7 run at seed 1 on the patched RTL::

    class7: override grants 269 in cell mode, 144 in packet mode, 371 of them in the middle of a class's quantum
    class7: 553 grants judged by the override rule, 0 of them missed, 21 behind a lock, 536 while class 7 was paused
    class7: 3 locked packets finished first, 4 credit returns served class 7 first, 141 DRR resumptions
    BENCH PASS

core_reset at seed 3 prints four override misses on port 2 besides its byte-bound lines::

    BENCH FAIL cycle 678: queue 0x2b0 served 1536 bytes, the model 0 (bound 1280)
    BENCH FAIL cycle 1700: port 2 granted queue 0x273 of class 3 while class 7 was waiting (4 of its queues visible to the model)

Port 2 misses the byte bound in this run on the frozen RTL as well, from cycle 678 (queue 0x2b0), and the patched RTL prints the same first line. With ``+watch_port=2`` the model is several grants behind the design on that port by cycle 1690. The design granted the port's last four class-7 queues (0x2fc to 0x2ff) in cycles 1690 to 1696, and the model granted them in cycles 1700 to 1706, so the checker still saw class 7 waiting while the design had none left. These lines follow from the known miss and not from the override.

Which parts of the patch the bench sees
---------------------------------------

Each part was taken out of a scratch copy of the patched RTL, and the class7, drr and workload runs were made on seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - part taken out
     - result
   * - the override in ``class_choice``
     - class7 and workload fail on all four seeds (5,517 to 6,618 and 667 to 753 checks)
   * - the class pointer held on a class-7 grant
     - class7 fails on all four seeds (3,593 to 6,515 checks), workload on all four (2 or 3 byte-bound lines)
   * - class 7 kept out of ``class_spent_granted``
     - class7 fails on seeds 3 and 4 (73 and 2 checks, byte-bound lines and one override miss), because a spent class 7 lets an override grant start a class round
   * - class 7's deficit and ``owed`` flag held at reset
     - passes on every seed

drr passed in every case.

The held deficit cannot change a grant. Without it, class 7 is charged and refilled like any class, but a charge is at most 256 bytes and a quantum at least 1,024, so it never goes into debt, and no register reads a class deficit. We kept the part because the specification states the value of these flops.

Size
----

``make eco-cells`` maps one port scheduler from rtl/ and from the copy with the same Yosys script (``synth -flatten -noabc``, then ``dfflibmap`` and ``abc -D 1176`` on the LVT cells at TT)::

    eco-cells: dqs_port_sched from rtl: 5689 cells, 1012 flops
    eco-cells: dqs_port_sched from build/eco_rtl: 5631 cells, 993 flops

The patched module is 39 gates and 19 flops smaller. The flops are class 7's deficit and ``owed`` flag, which become constants. ABC maps each module as a whole, so the difference by cell type is not the work of the ECO, which keeps the routed gates and adds logic beside them. We therefore also synthesized the added logic alone, as a module whose inputs are nets of the frozen design (the frozen ``class_choice``, the frozen ``class_pointer_next`` ahead of its reset gate, the QN outputs of ``s2_class``, ``class_active[7]``, the event buffer's class-7 bit and ``pause[7]``). Yosys maps it into 10 gates (``abc -g`` on the spare cells' functions: 5 OR, 2 NOR and 3 MUX). On the spare cells of one port:

.. list-table::
   :header-rows: 1

   * - logic
     - spare cells
   * - ``class7_waiting``, from ``class_active[7]``, the event buffer's class-7 bit and ``pause[7]``
     - 2 NOR2
   * - ``class_choice`` forced to 7
     - 3 OR2
   * - ``s2_class7`` from the QN outputs of ``s2_class``
     - 1 OR2, 1 NOR2
   * - ``class_pointer`` held, ahead of the reset gate
     - 3 AO22, 1 INV for the select
   * - total
     - 11 of 86 gates (all 4 OR2, 3 of 6 AO22, 3 of 12 NOR2, 1 of 12 INV), 0 of 8 flops

Another 20 pins are tied low with the group's ties: the D inputs of the 19 flops of class 7's deficit and ``owed`` flag, and the term that sets ``class_spent[7]``. The change fits the spare group of each port with room for duplicates, should a net named above not exist on its own in the routed netlist.

Not checked
-----------

- The nets that the gate count starts from were named from the RTL. The routed partition was not part of this run, so whether each one exists as a single net after ABC was not checked, and a missing one costs a few duplicated gates.
- Timing: the OR on ``class_choice`` adds a gate to the S1 path toward the macros' read address, which was the worst path at placement before 8be0ec9. Nothing was timed.
- No equivalence run, since the ECO script on the routed database does not exist yet. The sign-off command's bench, coverage, mutants and gate-level checks were not run on the copy, which has no sign-off configuration.
- The 19 tied flops stay on their scan chains with a constant D input. No scan shift ran on an ECO'd netlist.
- ``make eco-xprop`` (the four-state simulation of the top on the copy) passed. The scan shift, targets, wells and flat-timing checks have no copy to run on.
- The bench of ``designs/dqs_part_eco.json`` ran at seed 1 only.
