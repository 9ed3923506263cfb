Top global route 3: the top on the estimates of the larger partition
====================================================================

The partition's queue debt test (99f150a) grew its cell area by 326 um2, and the floorplan's outline follows the area at 52% utilization, so the partition is now 125.496 x 102.870 um against 122.256 x 100.170 um. The top derives its die and channels from the partition's LEF. Before the partition was routed, the top was built through global routing on the estimates from the partition's clock-tree database of part-route-10's flow (``make top-abstract THREADS=4``, then ``make top-grt TOP_PART_SOURCE=placed THREADS=4``, in the main build, commit 8f94d00). The views are estimates, so the run judges the top's floorplan and its own logic only.

Lines of 5_1_grt_stage.rpt:

.. code-block:: text

   Cells: 25134 standard cells, 1071 taps, 0 fillers, 8 macros, 27.2% of the rows
   slow setup: worst -4.6 ps, total -4.6 ps
   slow hold: worst 17.7 ps, total 0.0 ps
   fast setup: worst 295.6 ps, total 0.0 ps
   fast hold: worst 6.1 ps, total 0.0 ps
   Limit violations (slew, capacitance, fanout): 0

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-2 (partition of part-route-9's flow)
     - top-grt-3
   * - die
     - 540.9 x 125.0 um
     - 552.96 x 127.44 um
   * - setup at SS after the tree's repair
     - +11.2 ps
     - +3.9 ps
   * - setup at SS after global route
     - +1.2 ps
     - -4.6 ps on 1 endpoint
   * - hold at SS and FF after global route
     - +22.5 ps, +7.8 ps
     - +17.7 ps, +6.1 ps
   * - overflow
     - 0
     - 0
   * - cells after synthesis
     - 19,333
     - 19,325

The one failing endpoint is a shaper's ``tokens[15]`` (``g_shaper[9]``), from the relay register of command FIFO 2 through the FIFO's credit logic and the shaper's clamp, the path that top-grt-2 closed by forming the shaper's levels side by side. The partition's clock pins sit 447 to 460 ps into the tree at SS, and its flops lie -71.6 to +15.2 ps from the top's mean arrival.

Nothing was routed, and the top's RTL did not change since top-grt-2. The top has not been built on the routed partition's views.
