Top place 3: the top grid's feed rows and partition halo, judged by IR estimate
===============================================================================

top-signoff-2 measured 7.78% on VDD and 5.14% on VSS against the top grid's 2.0%. Its drop map showed three causes: the rail along the partitions' north edge, fed only in the channels, the feed rows over the partitions only (y = 37.1 and 87.1 um), 20 to 37 um from the north strip, and the command FIFO macros (runs/top-signoff-2.rst).

Cause
-----

The floorplan of this run was read before the change. The rail at y = 107.19 um lies 1.08 um above the partitions' north edge (106.11 um), at the edge of the partition grid's 1.08 um halo, and pdngen gave it 7 stacks to M7, all in the channels and margins, against 32 or 33 on every other rail of the strip. The VSS straps on M9 end at the last VSS strap on M8 (y = 113.34 um), so a VSS feed point in the north strip must sit on or below it.

Change
------

- The partition grid's halo is 0.54 um on each side (flow/top/pdn.tcl). The north edge rail then has 33 stacks, like the rails above it.
- The feed rows start at the middle of the north strip and step 50 um south: y = 115.2, 65.2 and 15.2 um on VDD, with the VSS points of the north row on the strap's last M8 crossing at 112.54 um (flow/top/feed_points.tcl). Each rail's points stay 50 um apart in both directions, and signoff/dqs_top.power.toml was written anew from this floorplan.

Estimate
--------

The top was built from synthesis through placement on the partition's placed views (``make top-place TOP_PART_SOURCE=placed THREADS=4``, commit 3e31eb5, 6 min). ``analyze_power_grid`` then ran on the placed database at SS, fed at the sign-off configuration's points (as supply pins on M9), with each FIFO macro at 1.0 mW, the partitions at 0 W and the other cells at 10% input activity (12.9 mW in all). The old grid was rebuilt on the same placement with the committed pdn.tcl of bf22200 and fed at that commit's points. These are estimates: the power is vectorless and lower than the workload's 28.9 mW at top-signoff-2.

.. list-table::
   :header-rows: 1

   * - worst drop, mV
     - old grid
     - new grid
     - top-signoff-2 (old grid, workload)
   * - VDD, north strip cells
     - 57.9
     - 13.3
     - 49.0
   * - VSS, north strip cells
     - 15.7
     - 10.8
     - 14.4 to 17.7 (VDD, other rows)
   * - VDD, FIFO macros
     - 32.3 (``u_fifo3``)
     - 30.4 (``u_fifo3``)
     - 
   * - VSS, FIFO macros
     - 30.7 (``u_fifo2``)
     - 27.8 (``u_fifo2``)
     - 32.4 (``u_fifo2``)

The estimate of the old grid is close to what top-signoff-2 measured, so we take the new grid's 13.3 mV (2.1%) in the north strip as its likely figure at sign-off, not yet measured.

The FIFO macros are still the worst, at 3 to 5%. The drop follows the number of stacks from the macro's M4 bars to the M7 straps: macros with one M7 strap of a net over them (18 or 19 stacks) have the largest drop on that net. A trial with extra M5 and M6 straps in the FIFO macro grid, tried in the same way, took only 2 to 3 mV off (27.5 mV on VDD at ``u_fifo3``), so the drop probably lies mostly in the M7 straps along the macro and their one or two M8 crossings (not confirmed). The trial was not kept, and the FIFO drop stays open.

With the partitions each taken at 56 mW as one current at their center, the estimate gives 49 to 50 mV at the partition nodes on both grids, which the sign-off command does not show (top-signoff-2), so those runs are not used.
