Top routes 5 and 6: the north strip spread and the clock tree balanced
=====================================================================

The top's detailed route in top-route-2 stalled in the north strip above the pins of ``u_part1`` and ``u_part2``, where the strip's cells filled up to 68% of its area (runs/top-route-1.rst). Its first sign-off run (top-signoff-1) added misses of the top's own clock tree: the partitions' flops ran 78 to 168 ps ahead of the top's registers at SS, the top's registers spread from 523 to 732 ps, the FIFO macros' shared leaf gave 185 ps of clock slew, and one ``scan_out`` port had no buffer.

Cause and fix
-------------

- **Strip density.** Global placement put nearly every cell of the top in the north strip at 60% density, and the status relay groups were then moved onto the cells above the partitions' status pins. The top now places at 0.55 with one site of padding each side, and global placement runs a second time from the present locations with the relay groups held, which spreads the other cells around them. The incremental mode of the placer was tried first and did nothing (``GPL-0156 Identified all instances as placed. Skipping incremental mode``).
- **FIFO clock pins.** Each FIFO macro gets a leaf buffer of its own, fed from the branch that feeds the nearest flop's leaf, as the partition does for its register files.
- **Partitions' clock pins.** Buffers before each partition's clock pin bring its flops (the pin's arrival plus the mean of the slow view's clock tree paths, 183 and 271 ps) to the top's register mean.
- **Scan outputs.** A ``scan_out`` port left on a tie gets a buffer beside the port. The first version placed it at the chain's last flop, and the 530 um wire to the port was not buffered.
- **Register leaves** (top-route-6). Each clock leaf whose registers arrive more than 20 ps before the latest tenth of the leaves gets delay buffers, one per 30 ps.
- **Scan chains** (top-route-6). Each clk chain is a ring of its own band of the strip and ends at the west end beside its pin. Cut from one ring of the whole strip, chain 2 ended at the east end, and ``scan_out[2]`` missed setup by 74.4 ps at global route in top-route-5.

Results at global route
-----------------------

Placed and routed on the views of part-route-2 (top-route-5, ``make top-route THREADS=6``) and of part-route-3 (top-route-6, ``THREADS=8`` to global route).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-5
     - top-route-6
   * - busiest 10 um of the strip (cell area of 165 um2)
     - 105 um2
     - 72 um2
     - 71 um2
   * - overflow
     - 0
     - 0
     - 0
   * - wire
     - 320,608 um
     - 327,678 um
     - 319,190 um
   * - setup at SS, worst and total
     - -2.0 ps, -8 ps
     - -74.4 ps, -943 ps (``scan_out[2]``)
     - -11.4 ps, -17 ps
   * - hold at SS and FF
     - +10.3 ps, +10.0 ps
     - +10.8 ps, +8.7 ps
     - +15.5 ps, +9.8 ps
   * - slew, capacitance and fanout violations
     - 
     - 33
     - 57
   * - top's clk registers at SS
     - 
     - 568 to 719 ps
     - 671 to 745 ps
   * - partitions' flops from the top's mean at SS
     - -168 to -78 ps (routed, top-route-4)
     - -108 to +14 ps
     - -85 to +20 ps

The leaf balance of top-route-6 added 427 delay buffers on 224 leaves and narrowed the spread of the leaves' mean arrivals from 139 to 37 ps at the tree stage, and the registers themselves span 74 ps at global route (``leaf means 537.3 to 676.7 ps before, 649.7 to 686.3 ps after``). The partitions' flops now straddle the top's mean. Their remaining spread is the partition's own, 80 ps between its shortest and longest clock tree path. Most of the 57 limit violations of top-route-6 are slews of 330 to 363 ps at scan enable pins, against 320 ps, which the detailed route's repair has not yet been seen to clear.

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
     - 5
     - 6
     - 7
   * - top-route-2 (8 threads)
     - 19,200
     - 6,477
     - 5,858
     - 1,665
     - 858
     - 481
     - 416
     - 383
   * - top-route-5 (6 threads)
     - 15,616
     - 3,514
     - 3,201
     - 
     - 
     - 
     - 
     - 
   * - top-route-6 (14 threads)
     - 16,119
     - 3,160
     - 2,947
     - 292
     - 85
     - 65
     - 57
     - 54

top-route-5 was stopped in its fourth pass to give its cores to top-route-6. top-route-6 had 54 violations after pass 7, against 383 for top-route-2, and went on into the router's pass on its stubborn tiles. That pass stood at 30% after 21 minutes with 38 GB of memory, against about 17 GB before, and the run was stopped there. The router writes no database when it is stopped, so the top has no finished layout of this build and no sign-off run on it. The layout of top-signoff-1 (top-route-4) is the last one signed off in full.

Next run: the same build with the passes limited to eight (``make top-final TOP_ROUTE_END_ITER=8 THREADS=14``), which saves the layout with its last violations, so that they can be read and cleared by an ECO route.
