Partition ECO 11: the class-7 ECO on the rebuilt partition
==========================================================

The class-7 ECO (``make part-eco PART_CORES=6``, commit 30cb842) was started on the repaired partition of the rebuilt part-route-10, after part-eco-10 had shown that its edits use 100 spare gates on this netlist and pass equivalence.

The first start ran beside the top's detailed route (18.3 GB). Its ECO route grew by about 6 GB for each tenth of the die in the first pass, to 21.5 GB at 11 min. The run was held (SIGSTOP) when 4 GB were left, and then killed, since it could not go on while the top's route ran. The second start ran beside the top's clean round. It reached 21.1 GB at 40% of its first pass, was held again at 3 GB free, and the kernel stopped it when the clean round grew past the machine (top-route-17)::

   Completing 40% with 1368 violations.
   elapsed time = 00:02:02, memory = 21076.38 (MB).
   bash: line 1: 30077 Killed   .../openroad -exit -no_init -threads 6 -no_splash .../flow/eco/part_eco.tcl

A third start ran with the machine to itself, beside only the first stages of another partition build, and finished (``make part-eco PART_CORES=6``, 4,318 s from the routed database). Lines of its report::

   changes: 100 spare gates used (12 AND2x2, 16 AO22x1, 4 AOI21x1, 4 INVx2, 4 NAND2x1, 24 NOR2x1, 28 OAI21x1, 8 OR2x2), 0 cells added, moved or removed
   nets changed: 361, 261 of them with a wire destroyed
   detailed route: 361 nets routed, 576 rerouted beside the changed cells, 44790 held, 90 violations in 1170 s
   slew step: no pin over the limit, database unchanged
   extracted slow setup: worst -12.2 ps, total -230.5 ps
   Vt repair: 22 cells swapped in all
   repaired slow setup: worst 1.5 ps, total 0.0 ps
   repaired slow hold: worst 23.3 ps, total 0.0 ps

The reroute rounds took the markers from 90 to 32, 18, 18 and 0, and the route check of the clean database found none of its 25 places again. The route's first pass stayed at about 24 GB, so the ECO fits the machine alone but not beside a top route. The class-7 logic takes setup at SS from +1.1 ps to -12.2 ps on 37 endpoints before the Vt swaps, and the swaps of 22 cells close it. ``make part-eco-views`` and ``make part-eco-lef`` followed: the ECO'd LEF equals the signed one (2,691 lines).

The ECO's route needs the machine to itself, as make signoff runs it. Its memory grows with the die swept, like the top's clean round, since both hold every net that they do not route as fixed shapes with obstructions beside the routed ones.

Sign-off
--------

``signoff run signoff/dqs_part_eco.toml -j 8 -D part_variant=repair --record`` on the ECO'd partition, in a checkout of e67c017, the commit whose RTL and patch the layout was made from::

   SIGNOFF OPEN dqs_part_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-5 (old RTL)
     - part-eco-11
   * - setup at SS, hold at FF
     - +6.96 ps, +3.41 ps
     - +1.48 ps, +0.60 ps
   * - power
     - 55.29 mW
     - 56.48 mW
   * - synthesized cells of the patched RTL
     - 35,299
     - 39,202

Equivalence with the patched RTL's synthesis and with the patched RTL, the frozen items against the signed partition, routing, DRC, LVS, slew and IR drop passed. The bench, coverage, mutants and gatesim rows stay open on the debt cause, as on the partition before the ECO. ``make part-handoff PART_VARIANT=eco`` wrote the ECO'd hand-off views.

Not run: the top reassembled with this partition (``make top-eco``) and flat timing after the ECO, since no top on this partition was routed to its end (top-route-17), and the scan-shift and well checks on the ECO'd GDS. The RTL at HEAD now holds the new-group change, so this layout is of the RTL before it.
