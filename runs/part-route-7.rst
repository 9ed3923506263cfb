Part route 7: the partition with the group-load mend, routed
============================================================

``make signoff`` on a clone of 301d169 (the RTL of loads-1 in the partition, the top's mends of 4388321 in the top), started at 21:11 on a machine that also ran the debt-5 attempt, the bypass-1 placements and the crossings-1 tops beside it. It is the first layout of the partition since the RTL was reopened.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - notes
   * - synthesis
     - 
     - 
     - 36,697 cells, 6,028 um2 of cells and macros (35,882 before the mends, part-signoff-3)
   * - detailed placement
     - -44.8 ps
     - -2.47 ns
     - as loads-1
   * - clock tree
     - -83.2 ps
     - -21.2 ns
     - 
   * - global route
     - -32.6 ps
     - -7.95 ns
     - 
   * - detailed route and final report
     - -17.3 ps
     - -1.46 ns
     - 0 violations after 8 passes (18,652, 4,651, 4,240, 95, 16, 15, 15 and 0) in 2 h 01 min at 8 threads, 43,105 cells, 61% utilization; hold -0.22 ps in the flow's report

The route is clean, and its setup miss is of the size that the repair stage closed before (part-route-4 routed at -4.4 ps in sign-off's timing and its repair met it). The repair stage started on sign-off's extraction at 01:15, its ECO route left markers, and its second round was killed at 45.5 GB in the router's stubborn-tiles iteration (part-repair-10), so neither the repair, the views, the top nor any sign-off run of this layout exists. The debt cause is still open, so this layout will be superseded by the one with its mend, and it is recorded for the figures of the mended partition alone.
