Partition route 4: the reopened RTL through global routing
==========================================================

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

Detailed routing was started at 9 threads and was stopped in its first pass, so that the session could land. The global-route database is kept in the checkout's build folder, and ``make part-final`` starts again from it. No figure after detailed routing exists for this RTL.
