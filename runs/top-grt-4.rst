Top global route 4: a north strip of 17 um
==========================================

With the partition of the present RTL (125.496 x 102.870 um) the top's die came to 552.96 x 127.44 um, 70,469 um2 against the specification's goal of at most 70,000 um2 (top-signoff-12). The die is the partitions, three channels, the east margin that holds FIFO 3, the west margin and the two strips. The channels and the east margin cannot be narrower than a FIFO macro with its halos (8.36 + 2 x 1.08 um), and the partition's outline is set by its own utilization, so we took the height from the north strip. The strip was 18 um since top-grt-1, where 12 um overflowed by up to 80 tracks. At 17 um it snaps to 17.01 um on the 0.27 um rows, and the die becomes 552.96 x 126.36 um, 69,872 um2.

What was run: a clone of ca35d46 with ``TOP_NORTH_STRIP=17`` on the command line, on the estimates from the clock-tree database of the partition rebuilt in this session (``make top-abstract THREADS=4 TOP_PART_ODB=.../4_cts.odb``, then ``make top-grt TOP_PART_SOURCE=placed THREADS=4``). The partition's flow repeated part-route-10 up to its clock tree (placement -29.9 ps), so the estimates are those of top-grt-3.

Lines of the flow's logs::

   Top outline 552.960 x 126.360 um, partitions 125.496 x 102.87 um, channels 11.880 um
   Cells: 25299 standard cells, 1019 taps, 0 fillers, 8 macros, 28.9% of the rows
   slow setup: worst 2.1 ps, total 0.0 ps
   fast hold: worst 8.8 ps, total 0.0 ps
   Limit violations (slew, capacitance, fanout): 1
   M4   591290   173388   29.32%   0 / 0 / 0
   M6   450079   107648   23.92%   0 / 0 / 0
   Total          4178098        527672           12.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 346308 um

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-3 (18 um)
     - top-grt-4 (17 um)
   * - die
     - 552.96 x 127.44 um, 70,469 um2
     - 552.96 x 126.36 um, 69,872 um2
   * - setup at SS after global route
     - -4.6 ps on 1 endpoint
     - +2.1 ps
   * - hold at SS and FF after global route
     - +17.7 ps, +6.1 ps
     - +24.9 ps, +8.8 ps
   * - overflow
     - 0
     - 0
   * - slew, capacitance and fanout violations at the stage's report
     - 0
     - 1 (``u_qs_in/evt_valid[1]``, 408 ps against 320 ps)

The strip keeps its routing without overflow, and the setup and hold figures lie within the spread that the estimates give from one top to the next. The one slew miss is a relay input that the route's repair and the top's repair stage are there for. The flow's default of 17 um is taken, and signoff/dqs_top.power.toml holds the feed points that flow/top/feed_points.tcl wrote for this die (the bump rows at y = 117.9, 67.9 and 17.9 um).

Not run on this floorplan here: the detailed route and everything after it, which the top on the routed partition's views does next.
