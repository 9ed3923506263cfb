Part repair 9: the route check compared with the routed database
=================================================================

part-signoff-6 found 12 corner-spacing markers on the repair variant, 11 of them around ``g_port[0].u_port/net7089``, and the stage's own check had seen them and let them pass, since none of their nets was in the stage's list of routed nets. The base route has no marker there, so the stage changes those wires without routing them by name. The cause of that change was not found.

Change
------

The check of each clean round (flow/eco/check_route.tcl) now compares the whole die with the database that the stage started from, instead of filtering markers by net name:

- the die is checked in 40 um tiles, each with 2 um around it, and a tile keeps the markers centred inside it (one check of the whole partition took 34.5 GB, a tile about 9 GB);
- the reference is checked over the same tiles in a session of its own (flow/eco/check_reference.tcl), once per stage, and a place that holds a marker in both is dropped. The checker reports false markers where its own tiles meet, and these fall on the same places in both databases;
- each place left is checked again in a box 2 um around it, and then in the reference in the same box;
- a marker left sends every signal net that it names to another round.

Without a reference (the top's clean route) the check covers the routed nets' area in the same tiles and keeps the markers that name a routed net.

The check was seen to fail on a bad input and pass on a good one. On a copy of part-route-6 with a probe wire laid over an M3 wire of ``_000_``, it found 518 markers in 12 tiles at 412 places, dropped 408 that the reference also holds, found the 4 others again, and failed naming ``_000_`` and the probe net (8 min, 9.0 GB at 4 threads). On part-route-6 itself against its own database it dropped all 408 places and passed.

Run
---

``make part-repair PART_CORES=5 PART_SIGNOFF_PARASITICS=build/signoff/part_base/parasitics`` on part-route-6, commit 1ad36a9, with the ECO route of the stage at 5 threads. The first attempt was stopped by the kernel when the machine ran out of memory (the stage's session at 20.7 GB beside the top's route and a check); the second ran beside the top's route alone. The stage stopped after round 4 with 5 markers, since it allowed three further rounds. Rounds 5 to 7 and the check of round 8 were then run by hand with the stage's own commands, in the order that ``ECO_REROUTE_ROUNDS = 6`` gives, which is now the default. The report and GDS steps followed.

.. list-table::
   :header-rows: 1

   * - step
     - nets routed
     - markers after it
   * - repair and ECO route (22 cells resized, setup +20.0 ps in the session)
     - 70, and 34 beside the changed cells
     - 11 (router)
   * - round 2
     - 27
     - 0 (router)
   * - check of round 3
     - 
     - 12 new against part-route-6 (418 places, 403 in the reference, 3 not found again), the same 12 as part-signoff-6, naming 13 nets with ``net7089``
   * - rounds 3 to 6
     - 13, 4, 13, 4
     - 7, 5, 7, 1 (router)
   * - round 7
     - 5
     - 0 (router)
   * - check of round 8
     - 
     - none new (406 places, 403 in the reference, 3 not found again)

Rounds 3 to 6 moved the markers back and forth between the same two groups of nets beside the queue macro of port 0 (``queue_units`` nets and the port's local nets, against held wires drawn as obstructions) until round 7 left none.

Sign-off (part-signoff-7)
-------------------------

``signoff run signoff/dqs_part.toml -D part_variant=repair --record`` on this database, 8 min:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 372 s
   PASS  drc          3 of 3 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 169 s
   FAIL  slack        36 of 37 items passed, 128 s
           fail pending/setup/func/SS: nothing fails under the pending row dqs_part:slack:setup/func/SS: remove the row
   PASS  ir           2 of 2 items passed, 490 s
   figures: ... power_mw=55.996 period_ns=1.176 setup_slack_ns=0.000131 hold_slack_ns=0.003668 ...

Setup is +0.131 ps at SS and hold +3.668 ps at FF, in both modes; static IR drop is 0.96% (6.0 mV). The only failed item was the pending row for the setup miss of the base variant, which is now removed. The repair variant is the signed one from here on (``PART_VARIANT`` and ``part_variant`` default to repair). The bench, gatesim, coverage and mutants rows stay open on the debt cause.
