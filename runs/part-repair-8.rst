Part repair 8: a fresh router check after each clean round
===========================================================

part-repair-7 ended with the router's count at 0, yet part-signoff-5's fresh check found 12 corner-spacing markers on M2 and M3 around a 73-pin net that round 1 had routed. The held wires beside it had probably not been drawn as obstructions, since only those within 0.57 um of the routed nets' guides are, and the router's wires can leave their guides.

Change
------

- A round after the first (flow/eco/reroute.tcl) draws obstructions within 2 um of the routed nets' guides. It routes a few dozen nets, so this costs little (244,251 shapes for 27 nets).
- Each database that the router calls clean is checked once more in a fresh session (flow/eco/check_route.tcl, called from the round loop of flow/repair.mk and from top-route-clean). ``drt::check_drc`` runs on the area of the nets that the stage routed, with 2 um around it. A marker that names one of those nets sends the nets that it names to another round, and the database is renamed as failed.
- A check over a large area also reports markers on the lines where its tiles meet. In this run every marker on the stage's nets lay on y = 75.78 um, and the same markers on the base route vanished when that area was checked again in a 5 by 4 um box. The check therefore checks each marker again in a box 2 um around it and keeps only those that come back (commit b6cba80).

The check was seen to fail once on a bad input: a probe net with an M3 wire laid over the wire of net ``_000_`` on the base route gave one short, and the check renamed the database and named both nets. On the base route with ``_000_`` as the stage's net it passed, leaving out 4 markers on other nets.

Run
---

``make part-repair PART_CORES=6`` on part-route-5's database, with the parasitics of ``signoff run signoff/dqs_part.toml --only timing`` on it (setup -4.394 ps), beside the top's detailed route. The timing repair was the same as part-repair-7's: 22 cells resized, setup at SS +20.0 ps in the stage's session.

.. list-table::
   :header-rows: 1

   * - session
     - nets routed
     - obstructions
     - result
     - time
   * - repair, round 1
     - 70, and 34 beside the changed cells
     - 404,201
     - 1,951, 194, 81, 44, 44, 11, 11: 11 markers naming 27 nets
     - 812 s
   * - round 2
     - 27
     - 244,251
     - 0
     - 265 s
   * - check
     - 
     - 
     - 8 markers on 2 routed nets, all on y = 75.78 um
     - 
   * - round 3
     - 2
     - 42,642
     - 0
     - 86 s
   * - check
     - 
     - 
     - 4 markers on 1 net, on y = 75.78 um
     - 
   * - round 4
     - 1
     - 21,239
     - 0
     - 57 s
   * - check
     - 
     - 
     - 4 markers on 1 net, on y = 75.78 um, so the stage wrote no database
     - 

The stage then stopped with no repaired database, as it must when a marker is left. The check with the marker recheck was added after this and run by hand on the database of round 4: ``0 of 4 markers on the stage's nets found again``, no marker on the 127 nets of the stage (86 s, 34.5 GB, since the area is nearly the whole partition). That database was then taken as 6_1_fill.odb, and the flow's report and GDS steps were run on it (do-6_report, do-gds). The stage as committed has not yet run from start to end with the recheck.

The check over most of the partition takes 34.5 GB, more than the route itself, so it must not run beside another large job.

Sign-off
--------

``signoff run signoff/dqs_part.toml -D part_variant=repair -j 8 --record`` (part-signoff-6, 26 min) on this database: 21 checks pass, setup at SS +0.2 ps, hold +3.7 ps, power 56.0 mW, IR drop passes. Setup now passes, so the command asks for the pending row of the base variant's setup miss to go, which stays while base is the signed variant. Routing and DRC fail on the same 12 corner-spacing markers as part-signoff-5 (M2 7, M3 5), 11 of them between ``g_port[0].u_port/net7089`` and its neighbours::

    Corner Spacing/M2: g_port[0].u_port/_02460_ and g_port[0].u_port/net7089 at 47.868 13.635 um
    Corner Spacing/M3: g_port[0].u_port/net7089 and queue_units[10] at 48.771 12.571 um

The route check did see these 11 markers in each of its three runs, but left them out, since none of their nets is in the stage's list of routed nets (134 names). The same area of the base route has no marker, so the stage changed ``net7089`` or its neighbours without routing them by name, for example through the held wires that it puts back or a resized cell's pins. This is not yet found. The check's filter should compare with the base route's markers in the same area instead of with the list of nets.
