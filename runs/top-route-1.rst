Top route 1: detailed route on the routed partition's views
===========================================================

The top was rebuilt from synthesis on the views of the routed partition (``make top-route TOP_PART_SOURCE=routed THREADS=8``, run top-route-2), with the 18 um north strip and M7 open over the partitions during global routing (top-grt-1). Global routing ended with no overflow and nearly met timing, so the detailed route was started:

.. list-table::
   :header-rows: 1

   * - global route
     - top-grt-1 (clock-tree views)
     - top-route-2 (routed views)
   * - overflow
     - 0
     - 0
   * - setup at SS, worst and total
     - -38.8 ps, -586 ps
     - -2.0 ps, -8.0 ps
   * - hold at SS and FF
     - +9.5 ps, +8.3 ps
     - +10.3 ps, +10.0 ps
   * - standard cells (without taps)
     - 23,248
     - 24,135
   * - wire length
     - 
     - 320,608 um

The 38.8 ps miss of top-grt-1 on the scan enable pins did not come back.

Detailed route
--------------

The detailed route converged slowly. At 8 threads, beside the partition's runs, each pass took 30 to 35 minutes at first and about 10 minutes from the fifth on:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 19,200
     - 6,477
     - 5,858
     - 1,665
     - 858
     - 481
     - 416
     - 383
     - 316
     - 281
     - 224

The router's report after pass 5 puts the markers in two places in the north strip. Of 481 markers, 273 lie within x = 150 to 200 um and y = 100 to 120 um, most of them at x = 190 to 200 um and y = 112 to 118 um, above the pins of ``u_part1``. Another 78 lie above ``u_part2`` at x = 320 to 330 um. Most are shorts on M2 and M3, many of them against the VDD and VSS rails::

    violation type: Short
        srcs: net:u_egress/_0108_ net:VSS
        bbox = (201.1780, 115.5430) - (201.1860, 115.5770) on Layer M3
    violation type: Short
        srcs: net:word\[21\] net:net3900
        bbox = (193.4230, 116.4420) - (193.5590, 116.4600) on Layer M2

We measured the cell area in 10 um wide bins of the strip on the global route database. Above the pins of ``u_part1`` the strip's cells fill 123 um2 of its 180 um2 (68%), and 117 um2 (65%) above ``u_part2``, while the top's rows as a whole are 25% full. The relay registers, pin registers, FIFO control and register hubs crowd beside the partition pins that they serve, and the partitions' buses must pass between them down to the pins. The next run must spread the strip's cells at those two places, for example by padding the cells in the strip or by a lower placement density there, and be judged again at global route and in the first passes of the detailed route.

The route was stopped in its eleventh pass, after 2 h 48 min, since at that rate it would not have ended in the time left. To reach a whole layout and a first sign-off run of the top, the route was run again from the same global route with its passes limited to four (``make top-final TOP_ROUTE_END_ITER=4 THREADS=14``, run top-route-4), which leaves its violations in the database.

The limited route (run top-route-4, 14 threads, 71 minutes) repeated the first passes exactly and ended after its fifth pass with 858 violations. Timed on the flow's own extraction of that layout, in which the shorts are still present:

.. list-table::
   :header-rows: 1

   * - after detailed route (top-route-4)
     - SS
     - FF
   * - setup, worst and total
     - -35.6 ps, -656 ps
     - +249.6 ps
   * - hold, worst and total
     - -18.1 ps, -22 ps
     - -15.6 ps, -358 ps
   * - slew, capacitance and fanout violations
     - 139
     - 
   * - ``clk`` at the top's 2,264 registers
     - 523 to 732 ps, mean 605 ps
     - 275 to 406 ps, mean 328 ps
   * - flops inside the partitions, from the top's mean
     - -168 to -78 ps
     - -60 to +6 ps

The partitions' flops are clocked 78 to 168 ps ahead of the top's registers at SS, against the plan's aim of a small skew across the boundary. We have not yet read why the top's tree puts its sinks that late. It is for the next run of the top's tree, together with the strip's density.
