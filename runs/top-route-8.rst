Top route 8: the reopened RTL on the new partition outline
==========================================================

The top was rebuilt from synthesis on the reopened RTL, on views of the new partition written from its clock tree database (``make top-route TOP_PART_SOURCE=placed TOP_PART_ODB=.../4_cts.odb TOP_ROUTE_END_ITER=4 THREADS=6``), while the partition itself was routed beside it. The partition's pins keep their order and edges, and its routed views later differed from these only in the obstruction of the threshold-voltage layers, so the top's floorplan and route hold for the routed partition. Its timing does not, since the views of the clock tree database carry estimated parasitics.

Size and timing
---------------

The partition is 121.6 x 99.6 um on the reopened RTL (part-route-4), so the top's floorplan script made the die 529.0 x 124.2 um (65,700 um2 against the goal of 70,000) with channels of 11.88 um. The synthesized top has 16,442 standard cells of its own (the specification's Floorplan section breaks them down).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup at SS
     - hold at SS, FF
     - slew, capacitance, fanout
   * - detailed placement
     - 
     - -195.1 ps, total -7.7 ns
     - 
     - 
   * - clock tree and its repair
     - 21,748
     - +5.9 ps
     - +15.8 ps, +4.4 ps
     - 98 misses
   * - global route (0 overflow, 313,305 um)
     - 22,228
     - +1.0 ps
     - +14.4 ps, +9.7 ps
     - none

At global route the partitions' flops lay 58 to 68 ps before and 18 to 28 ps after the mean of the top's 2,268 registers at SS (682.9 ps), against a port register skew limit of 58.8 ps. Flat timing will show how this stands on the routed views.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - top-route-8 (6 threads)
     - 11,236 (46 min)
     - 2,294 (67 min)
     - 1,500 (40 min)
     - 79 (22 min)
     - 30 at 80% after about 1 h 35 min, and still there 25 min later
   * - top-route-7 (8 threads, old outline)
     - 10,988
     - 2,066
     - 1,312
     - 63
     - stopped at 10%

This run writes the router's markers after every pass, so the 79 markers of pass 3 could be read for the first time on the new grid::

    Viol/Layer          M2     M3     M4     M5     M6
    EOL                  2      0      0      0      0
    Metal Spacing        0      9      3      3     25
    Recheck              4      3      0      0      0
    Short                1     12      3      0      5
    eolKeepOut           9      0      0      0      0

- 57 of the 79 markers are between a signal and VDD or VSS: 27 on M6 (25 of them metal spacing), 21 spacing and shorts on M3, 6 on M4 and 3 on M5. The other 22 name signal nets only (end-of-line keep-outs and rechecks on M2 and M3, and 3 shorts on M6).
- 75 lie in the north strip (y above 105 um), most at x positions on the 8.1 um pitch of the M7 straps. The other 4 are shorts of two nets of the FIFO 2 channel against u_part1's obstruction and VDD at y = 68 and 79 um.
- The supply shapes under them are the pads of the rail-to-M7 via stacks. A query of the global-route database at three markers found at each one a stack of the M7 strap above, for example at (155.47, 114.72) the M6 pad (155.465 to 155.599 um, 54 nm high) and the M5 pad of the VDD stack of the strap at x = 155.26 um, on the VDD rail at y = 114.75 um.
- The two-column stacks stand at every rail under every strap, so each M7 strap puts a column of pads on M3 to M6 every rail pitch down the north strip, which is where the command and status buses run along the die. The remaining markers are buses that the router could not take through those columns.

What follows
------------

Pass 4 reached 80% with 30 violations and made no progress in the 25 minutes before the run had to be stopped, as top-route-7's pass 4 had, so this run wrote no database. A top route should stop after pass 3 (``TOP_ROUTE_END_ITER=3``), where the markers are few and the database is written. The cause of its markers points at the grid, not the router: the north strip needs fewer rail-to-M7 stacks under the buses (for example at every fourth rail there, within the top's 2.0% IR budget), so that the columns of pads open, and that is the next change to the top's grid script before the top is routed on the partition's routed views. The clean route (``make top-route-clean``) has still not run on a layout of the new grid, and the marker report of pass 3 names 22 markers on signal nets only that it could take.
