Partition ECO 12: the class-7 ECO on part-route-11's partition
==============================================================

The class-7 ECO ran on the repair variant of part-route-11, the partition of the present RTL, which its repair stage had left unchanged (make-signoff-1). ``make part-eco PART_CORES=6`` ran in the main build at 041af5d, after the top's repair stage had ended, so that its route had the machine to itself (49 min from the routed database, 25.9 GB at the peak of its first route pass). Lines of its report::

   changes: 102 spare gates used (12 AND2x2, 16 AO22x1, 1 AOI21x1, 4 INVx2, 4 NAND2x1, 24 NOR2x1, 28 OAI21x1, 13 OR2x2), 0 cells added, moved or removed
   nets changed: 354, 252 of them with a wire destroyed
   detailed route: 354 nets routed, 599 rerouted beside the changed cells, 46006 held, 107 violations in 1060 s
   slew step: no pin over the limit, database unchanged
   extracted slow setup: worst -20.8 ps, total -332.2 ps
   Vt repair: 28 cells swapped in all
   repaired slow setup: worst 5.6 ps, total 0.0 ps
   repaired slow hold: worst 16.5 ps, total 0.0 ps

The reroute rounds took the markers from 107 to 3, 1 and 0, and the route check of the clean database found none of its 23 places again (``Route check: no new marker after the stage's 1024 routed nets``). This was the first ECO route with every pin's stored access points cleared (top-route-19), and it ran without an abort. The class-7 logic takes setup at SS from +6.6 ps to -20.8 ps on 40 endpoints before the Vt swaps, and the swaps of 28 cells close it.

Views and sign-off
------------------

``make part-eco-views``, ``make part-handoff PART_VARIANT=eco``, ``make part-eco-synth`` and ``make part-eco-lef`` followed. The ECO'd LEF equals the signed one (2,691 lines). ``signoff run signoff/dqs_part_eco.toml -j 6 -D part_variant=repair --record`` on the ECO'd partition (part-eco-signoff-12)::

   SIGNOFF OPEN dqs_part_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-11 (part-route-10's partition)
     - part-eco-12
   * - setup at SS, hold at FF
     - +1.48 ps, +0.60 ps
     - +5.58 ps, +6.97 ps
   * - IR drop, VDD and VSS
     - 0.96%
     - 0.94% and 0.96%
   * - clock pin slew at TT
     - 
     - 46.6 ps
   * - power
     - 56.48 mW
     - 56.40 mW
   * - synthesized cells of the patched RTL
     - 39,202
     - 40,679

Equivalence with the patched RTL's synthesis and with the patched RTL, the frozen items against the signed partition, routing, DRC, LVS, slew, port skew and IR drop passed. The bench, coverage, mutants and gatesim rows stay open on the debt cause, as on the partition before the ECO. The scan-shift and well checks were not run on the ECO'd GDS.
