Top route 17: the 17 um north strip, stopped in its clean rounds
================================================================

The top was built from synthesis on the views of the rebuilt part-route-10 (``make part-views PART_VARIANT=base PART_CORES=4``, ``make top-cts THREADS=4``, ``make top-final THREADS=6``, commit 30cb842), with the north strip of top-grt-4 (17.01 um) and a die of 552.96 x 126.36 um. Beside it ran the partition's repair stage, its views and its sign-off run (part-route-10, rebuilt), and two starts of the class-7 ECO (below).

.. list-table::
   :header-rows: 1

   * - stage (flow's own figures, SS unless named)
     - top-route-16 (18 um strip)
     - top-route-17 (17 um strip)
   * - clock tree, after its repair
     - +4.5 ps, hold +12.5 ps
     - +2.1 ps, hold +12.0 ps SS and +8.3 ps FF
   * - global route
     - +0.4 ps, no overflow
     - -0.9 ps, hold +11.4 ps SS and +7.4 ps FF, no overflow, no limit violation
   * - detailed route, passes 0 to 3
     - 9,102, 1,451, 901 and 25 violations
     - 10,852, 1,678, 1,060 and 61 violations (84 min at 6 threads, 18.3 GB)
   * - clean rounds
     - 18 nets named by 25 markers, down to 1 violation
     - 47 nets named by 61 markers; the first round stopped by the kernel at 46.8 GB

The 61 markers of pass 3 are 21 metal spacing, 19 shorts, 10 end-of-line keep-outs, 7 rechecks, 3 end-of-line spacing and one cut short, 46 of them on M2 and M3. Bucketed by position, 47 of them lie between y = 100 and 120 um, in the north strip and along the partitions' north edges, over x = 60 to 180 um and 300 to 450 um, where the status and command buses run past the partitions' pins. The strip routed globally without overflow at 17 um as at 18 um, but the detailed route left two and a half times the markers of top-route-16, in the strip that was cut.

The clean stage (``make top-route-clean``) named 47 nets, held the other 25,471 as fixed shapes, rerouted 1,004 more whose wires on M2 crossed the cells of the named nets, and drew 576,617 held shapes on M2 to M4 as obstructions. Its detailed route grew to 46.8 GB at 60% of its first pass, about 6 GB for each tenth of the die, and the kernel stopped it::

   Completing 60% with 46 violations.
   elapsed time = 00:04:58, memory = 46795.34 (MB).
   bash: line 1: 29324 Killed   .../openroad -exit -no_init -threads 6 -no_splash .../flow/top/route_clean.tcl

Only the class-7 ECO's route ran beside it then, and the kernel had already stopped that one (part-eco-11). The stage had stayed within the machine in top-route-16 with 18 nets, so the held shapes of 1,004 neighbour nets, not the router, are the likely cause of the memory.

No routed top was written, so the top's repair stage, its views, its sign-off run and flat timing were not run on this layout.

Decision
--------

The narrower north strip is not kept. The area for the die goal is taken from the south strip instead, which holds only the egress pins and their buffers: 630 cells and 46 um2 in the 6.48 um strip of this top's global route (1.3% of it). With the south strip at 4.32 um (two rows of 2.16 um) and the north strip at 18 um again, the die of the partition of the present RTL is 552.96 x 125.55 um (69,424 um2). That floorplan has not been placed or routed. The clean stage's memory grows with the neighbour nets that it reroutes, and a first round that holds fewer of them is the next step if the markers stay above twenty.
