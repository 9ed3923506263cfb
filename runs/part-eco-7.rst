Partition ECO 7: a slew step after the reroute rounds
=====================================================

part-eco-5 missed slew on 28 pins at SS (62 at FF), worst 352.0 ps against 320 ps, all loads of one 101-pin net of port 1 (net6303, driven by place6304). The ECO did not change this net. It had a wire on M2 over a spare gate that the ECO used, so the ECO route took it up again as a whole, and the new route came out longer (286.5 ps in the signed partition). The Vt step's SLVT driver gained 2 ps, since the wire dominates.

The fix is a step of its own after the reroute rounds (``make part-eco-slew``, which ``make part-eco`` now calls before ``part-eco-finish``). It extracts the clean ECO database in a session of its own (flow/eco/extract.tcl), reads that extraction, and runs ``repair_design`` with a 5% margin, with only the edited nets estimated from placement. New cells go in free sites with every other cell locked, and the changed nets are routed with every other net held, as in the other ECO stages. A route with markers goes on to reroute rounds of its own (files and logs with ``_slew`` in their names).

What was run, on commit 74f1e50: ``make part-eco-slew part-eco-finish PART_CORES=6`` on the database of part-eco-5, then ``make part-eco-views part-eco-lef`` and ``signoff run signoff/dqs_part_eco.toml -j 4 --record``. The edits and the first six rounds were not run again, so this database is part-eco-5's with the slew step and one more Vt pass. A whole ``make part-eco`` was not run on this commit, since its second reroute round alone peaks at 42.8 GB and the top's route held the machine.

The first try extracted the database in the same session that then wrote it. The extraction drops the router's patch shapes, and the route check then found 349,045 new marker places against the signed partition. The try was stopped, and the extraction moved into its own session.

.. code-block:: text

   slew step, extracted max slew: 62 pins over the limit, worst 352.0 ps against 320.0 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   slew step: 1 cells added, 0 resized, 0 removed, 0 moved, 2 nets touched, 1 wires removed
   detailed route: 2 nets routed, 7 rerouted beside the changed cells, 43007 held, 0 violations in 157 s
   Route check: no new marker after the stage's 1133 routed nets.
   repaired max slew: 0 pins over the limit, worst 301.4 ps against 320.0 ps

The buffer (a BUFx24, ``g_port[1].u_port/load_slew13732``) drives 58 of the net's 101 loads.

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-5
     - part-eco-7
   * - slew at SS (flow's extraction, all corners)
     - 28 pins over (62 at FF), worst 352.0 ps
     - electrical passed, worst 301.4 ps
   * - setup at SS, hold at FF
     - +6.8 ps, +3.4 ps
     - +7.0 ps, +3.4 ps
   * - cells added, resized
     - 0, 142
     - 1, 142
   * - power, IR drop
     - 55.3 mW, 0.96%
     - 55.3 mW, 0.96%
   * - routing, DRC, LVS, frozen, equivalence
     - passed
     - passed

The sign-off run ends OPEN on the bench, gatesim, coverage and mutants rows of the debt cause alone, and every other check passes. The frozen table allows the buffer, since its placement item counts only start cells that moved or were removed. The slew row left signoff/pending (commit 511508f).

Whole stage again (part-eco-8)
------------------------------

``make part-eco PART_CORES=6`` was then run alone on commit e2f27ed, from the signed partition, followed by ``make part-eco-views part-eco-lef`` and ``signoff run signoff/dqs_part_eco.toml -j 6 --record``. The edits and the six route rounds gave the markers of part-eco-5 (148, 28, 34, 2, 14, 0), the slew step added the same buffer and routed clean, and the stage took 70 min. Its netlist differs from part-eco-7's in the threshold voltage of two cells: ``_08588_``, as in the release run, and ``place6304``, whose SLVT swap from part-eco-5 is no longer needed once its net is buffered. The sign-off run gives the same figures (setup +7.0 ps, hold +3.4 ps at FF, 55.3 mW) and ends OPEN on the debt cause's rows alone. The build now holds this database. The reassembled top and flat timing after the ECO (top-eco-4, flat-timing-eco-4) were run on part-eco-7's layout and were not run again.
