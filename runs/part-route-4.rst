Partition route 4: the reopened RTL routed
==========================================

The partition was rebuilt from synthesis on the reopened RTL (commit 8be0ec9: the fixed event time, the registered configuration request, the write-back changes and the node-read hold) with the spare cells in its flow (``make part-grt PART_CORES=6``, in a checkout of its own, while the top's route ran beside it at 6 to 8 threads and the machine's load stood between 13 and 25).

A first run on commit 88afe6f, without the node-read hold and the S2 choice of the youngest bypass stage, was stopped in global routing when the design review's node-read finding changed the RTL. Its figures are in the table as well.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - 88afe6f (stopped)
     - 8be0ec9
   * - synthesized cells, macros included
     - 
     - 35,882 (cell area 5,946 um2)
   * - detailed placement, setup WNS and TNS
     - -89.6 ps, -2.54 ns
     - -94.5 ps, -38.8 ns
   * - after the clock tree's repair, setup
     - +10.0 ps (met, with the 10 ps margin)
     - -7.5 ps, TNS -1.3 ns, 444 endpoints
   * - hold buffers from the clock tree's repair
     - 1,461
     - 5,848
   * - global route: overflow, wire
     - 
     - 0, 305,036 um
   * - global route: setup, hold
     - 
     - -0.25 ps (TNS -0.33 ps), hold met with its 10 ps margin
   * - cells after global route, utilization
     - 
     - 45,315 (432 spare cells, 5,004 hold buffers), 62%

Both placements miss the aim of 5% of the period (59 ps) before the tree. The worst paths differ between the two runs, which share all but two small RTL changes: on 88afe6f the choice through the read address into the bypass compare (``queue_older``), and on 8be0ec9 the queue macro's read data through the bypass and the S2 charges into the class flops. Placement timing moves by tens of ps between such runs (visibility-3 saw -8.1 ps for nearly the same RTL), and the repairs after the tree and after global routing closed both to within a few ps.

The 5,848 hold buffers of 8be0ec9 came mostly from scan paths. The first flop of chain 4 is now ``cfg_wdata_held[2]``, one of the new input registers beside the ``cfg_*`` pins, and its SI path from ``scan_in[4]`` stayed at -46.9 ps of hold for about 1,000 repair iterations before it closed. The chain order of the input registers should be looked at before the next run.

Detailed routing was first started at 9 threads and stopped in its first pass, so that the session could land. It was then run from the saved global route at 8 threads (``make part-final part-views PART_CORES=8``), beside the top's route at 6 threads, with the machine's load between 11 and 17:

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
   * - violations
     - 15,722
     - 2,471
     - 2,207
     - 80
     - 8
     - 4
     - 4
     - 0

The route took 2 h 30 min (part-route-3: 2 h 17 min in seven passes), with 234,387 um of wire and 457,684 vias, and peaked at 15 GB. The final stage's own timing on the flow's extraction::

    slow setup: worst -4.4 ps, total -14.0 ps
    slow hold: worst 8.4 ps, total 0.0 ps
    fast setup: worst 191.4 ps, total 0.0 ps
    fast hold: worst 3.8 ps, total 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-3 (first freeze)
     - part-route-4
   * - die
     - 125.5 x 102.9 um, 12,914 um2
     - 121.6 x 99.6 um, 12,116 um2
   * - cells without fill, utilization
     - 48,405
     - 45,315, 62% (56% standard cells)
   * - setup at SS, final stage
     - -24.3 ps, total -136.2 ps
     - -4.4 ps, total -14.0 ps
   * - hold at SS and FF, final stage
     - 24.1 ps, met
     - 8.4 ps and 3.8 ps

The outline follows the synthesized area, so the reopened RTL gave a die 3.1% smaller. The partition's pins keep their order and edges, and the routed views differ from the top's estimates of the clock tree database only in the threshold-voltage layers of the obstruction. The top on this outline is 529.0 x 124.2 um (65,700 um2, top-route-8).

The sign-off run on this database is part-signoff-3. The picture is runs/dqs_part_routed.png.
