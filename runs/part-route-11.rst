Partition route 11: the partition of the new-group change, started
==================================================================

The partition of the present RTL, with the new-group change of r5-7-2, was started from synthesis in a build of its own at e5d6ef6 (``make part-final PART_CORES=8``), beside the class-7 ECO of part-eco-11 and its sign-off run. The session ended during its detailed route, so the figures stop there.

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-10 (RTL of 99f150a)
     - part-route-11 (RTL of e5d6ef6)
   * - synthesis, cell area
     - 4,903.1 um2, macros 1,532.2 um2
     - 4,936.3 um2, macros 1,532.2 um2
   * - outline at 52% utilization
     - 125.496 x 102.870 um
     - 125.712 x 103.140 um (12,966 um2)
   * - placement
     - -29.9 ps, -2.26 ns
     - -62.6 ps
   * - clock tree, after its repair (SS)
     - +6.7 ps; hold +22.2 ps SS, +8.7 ps FF
     - +8.4 ps; hold +18.6 ps SS, +8.6 ps FF
   * - global route
     - no overflow, -10.54 ps
     - no overflow, 338,947 um, -5.87 ps
   * - detailed route, passes 0 and 1
     - 18,403 and 3,142 violations
     - 17,680 and 3,108 violations

The placement slack is that of r5-7-2, and the clock tree's repair and global route come out as good as part-route-10's or better. The detailed route, the final report, the repair stage, the views and every sign-off run of this partition have not been run to their end, and neither has the top on its views.
