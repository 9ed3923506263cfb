Partition ECO 5: setup repaired after the reroute rounds
========================================================

part-eco-4 left setup at -12.1 ps on 38 endpoints, because the stage's Vt-swap repair ran only after a clean first ECO route, and its first route left 148 markers. The repair is now a step of its own, ``flow/eco/vt_repair.tcl``, which runs on the clean database after the last reroute round (``make part-eco-finish``, which ``make part-eco`` calls). It extracts the database, swaps the drivers of pins over the slew limit to SLVT, and repairs setup by Vt swaps to a margin of 5 ps. Swaps keep each footprint, so no cell moves and no wire changes, and they are made in a fresh copy of the routed database.

What was run: ``make part-eco PART_CORES=6`` from the signed partition (part-repair-9), commit 54969a7, beside the top's clean route. The edits and routes are those of part-eco-4 and gave the same markers, so the route is repeatable at six threads.

.. list-table::
   :header-rows: 1

   * - step
     - nets routed
     - markers after it
     - time
   * - 111 spare gates rewired, ECO route
     - 387, and 632 beside the changed cells
     - 148
     - 1,114 s
   * - rounds 2 to 6
     - 86, 20, 15, 11, 13
     - 28, 34, 2, 14, 0
     - 853, 471, 194, 252, 148 s
   * - check of round 7
     - 
     - none new
     - 

The stage took 3,841 s (64 min) from the routed database, against about 88 min for a rebuild of the partition.

The first pass of the Vt step swapped 30 cells and took setup from -12.1 to +5.0 ps in its own extraction, but swapped no slew driver: report_check_types prints its report and returns nothing, so the script read an empty list. The step now catches the printed report and stops when pins are over the limit but none is read. Its second pass then found the drivers but could not look them up by name (the names hold brackets), so it took instances directly on a third pass. The second and third passes were run by hand with ``make part-eco-finish`` on the stage's own database, each time after the fix, with the edits and routes left as they were (commits c0a44c8 and bf907f5).

.. code-block:: text

   extracted slow setup: worst -12.1 ps, total -208.1 ps
   extracted max slew: 66 pins over the limit, worst 354.4 ps against 320.0 ps
   Vt repair: 30 cells swapped in all
   repaired slow setup: worst 5.0 ps, total 0.0 ps
   slew repair: 1 drivers of pins over the slew limit swapped to SLVT
   repaired max slew: 62 pins over the limit, worst 352.0 ps against 320.0 ps

Sign-off
--------

``make part-eco-views part-eco-lef`` and ``signoff run signoff/dqs_part_eco.toml --record`` (14 min at -j 4). The ECO'd LEF equals the signed one (2,657 lines).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  lvs          7 of 7 items passed, 148 s
   OPEN  electrical   7 of 13 items passed, 231 s
           fail slew/func/SS: 28 pins over; worst g_port[1].u_port/_07827_/A1 0.3349 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 233 s
           fail pending/setup/func/SS: nothing fails under the pending row dqs_part_eco:slack:setup/func/SS: remove the row
   PASS  routing      6 of 6 items passed, 620 s
   PASS  ir           2 of 2 items passed, 675 s
   PASS  drc          3 of 3 items passed, 835 s
   SIGNOFF FAIL dqs_part_eco (not signed off): 23 passed; failed: slack; open: bench, coverage, mutants, gatesim, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-4
     - part-eco-5
   * - setup at SS
     - -12.1 ps, 38 endpoints
     - +6.8 ps
   * - hold at FF
     - +3.4 ps
     - +3.4 ps
   * - slew at SS
     - 48 pins, worst 343.1 ps
     - 28 pins, worst 334.9 ps
   * - power, IR drop
     - 55.3 mW, pass
     - 55.3 mW, 0.96%

The only failure is the pending row of the setup miss, which is met now, so the row was removed and the run ends OPEN on the debt cause's bench, gatesim, coverage and mutants rows and on slew.

What is left: every pin over the slew limit is a load of one 101-pin net of port 1 (net6303, driven by place6304). The ECO did not change this net, but the second reroute round rerouted it, since a marker named it, and its new route is longer: its worst slew was 286.5 ps in the signed partition. The SLVT driver gained 2 ps, since the wire dominates. part-eco-4's record put these pins on nets that the ECO rewired through spare gates, which was wrong. A buffer in a free site for the far loads, or holding the net in the reroute rounds, would mend it, and neither was tried.
