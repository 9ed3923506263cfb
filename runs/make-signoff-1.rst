make signoff 1: a repair stage with nothing to repair
=====================================================

``make signoff`` from a clean checkout of f417fb7 stopped in the partition's repair stage, on two machines::

   [ERROR DRT-0626] Guide loading failed.
   Error: dqs_part.tcl, 284 DRT-0626
   make signoff: failed: part-repair top-final signoff_dqs_part top-eco scan-shift-part scan-shift-top targets wells part-eco-lef signoff_dqs_top signoff_dqs_part_eco signoff_dqs_top_eco flat-timing-eco

Every other step in that list failed for want of the repaired partition. The script adds top-final and top-eco to the list when it skips the top and the ECO, and the checks and sign-off runs then find no database.

Cause
-----

The partition of the new-group change is the first that meets every limit as routed, with sign-off's own extraction. Its repair stage therefore touched no net. The ECO route then held all 46,857 nets as fixed shapes, routed none, and the router, which found not one guide, stopped. The same call on the routed database in a session of its own, with the route procedure of f417fb7, gives::

   [INFO DRT-0157] Number of guides:     0
   [ERROR DRT-0626] Guide loading failed.

The route check that follows a clean repair would have failed next, since it stopped on an empty list of routed nets even when it compares the whole die with a reference database.

Fix
---

Commit 03a2ee7 made these changes:

- The ECO route leaves the router out when no net is to be routed, and writes an empty marker report (FLW-0968).
- The route check accepts an empty list when it has a reference database, since it then checks every tile of the die against that database anyway.
- The stamps of the sign-off runs in ``make signoff`` now include runs/signoff.csv, which the record check reads. A new record used to leave an old verdict standing.
- signoff/dqs_top.power.toml holds the feed points of the present die (552.96 x 125.55 um, 33 bumps a rail). The top floorplan of this run wrote the same file.
- The top's clean stage reroutes a held neighbour only when its M2 wire crosses a cell of a named net within 5 um of a marker. With every cell of the named bus nets, top-route-17's first clean round took 1,004 neighbours and 576,617 obstructions and grew past 46 GB.

The run
-------

``make signoff`` ran in the main checkout at 03a2ee7, with no change that git sees, after ``make part-final PART_CORES=8`` had built the partition from synthesis (part-route-11).

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-27)
     - result
   * - part-final
     - 07:37 to 09:46, by hand
     - routed in seven passes, 0 violations, +6.6 ps at the final report
   * - part-extract
     - 09:47 to 09:54
     - sign-off's parasitics of the routed partition
   * - part-repair
     - 09:54 to 10:15
     - no change (0 cells, 0 nets), ``ECO route: no net to route``; the route check found 374 places, each also in the routed database, and no new marker
   * - part-views, part-views-base, part-handoff
     - 10:15 to 10:21
     - written
   * - signoff dqs_part
     - 10:21 to 10:38 (-j 6, beside the top's tree)
     - SIGNOFF OPEN, 25 passed, open only on bench, coverage, mutants and gatesim (part-signoff-15); the script counts it as failed, since only a PASS signs a level off
   * - top-cts
     - 10:20 to 10:36 (4 threads)
     - +15.8 ps after the tree's repair, hold +20.3 ps SS and +7.5 ps FF
   * - top-final
     - 10:36 to 12:53 and on (6 threads)
     - global route with no overflow and +2.8 ps; 57 markers after the route's pass 3 (91 min, 18.7 GB); the first clean round ended at 66 violations, and its session aborted on a corrupted heap and hung (top-route-18), until it was stopped by hand at 12:56
   * - part-eco
     - 12:56, stopped within a minute
     - started alone after the top's chain failed, and stopped by hand, since it could not end within the session

The run was stopped there, before any later step ended. No stamp was written for top-final, and none of these steps ran to its end: the top's repair stage and views, the class-7 ECO, its views and its synthesis, the sign-off runs of dqs_top, dqs_part_eco and dqs_top_eco, flat timing before and after the ECO, and our own checks (scan shift, four-state simulation, targets, wells and the ECO's LEF comparison).

The fix of the repair stage is shown by this run. ``make signoff`` as a whole is not: it now stops at the top's clean stage, and the partition's sign-off is OPEN, not PASS, on the rows of the debt cause.
