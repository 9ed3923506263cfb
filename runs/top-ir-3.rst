Top IR 3: bumps as pads
=======================

The third attempt at the top's IR drop, after the halo and feed rows (top-place-3) and the M8/M9 mesh (top-place-4, top-signoff-3). top-signoff-3 fed each rail at one point per bump, a 1.8 um square on one M9 strap. M9 is thin (0.4 ohm a square), so a single point crowds each bump's current into one strap. A bump is a pad of some size, which joins every strap of its rail under it.

Change (commit 03ecbb3): ``flow/top/feed_points.tcl`` takes each bump as a 16 um square pad and lists the points where it meets the M9 straps of its rail, 1.8 um apart along each strap, 720 points for VDD and 713 for VSS. The VSS columns moved halfway between the VDD columns, since two pads 2.8 um apart, as the old points were, cannot both exist. Pitch and rows are as before: 50 um in both directions, rows at y = 115.2, 65.2 and 15.2 um.

Run: the power and IR checks only, on top-route-12 after pass 3 with the signed partition (the database of top-signoff-3), from a configuration in the build folder that includes the locked limits of the top and the new points, ``signoff run ... --only power,ir -D part_variant=repair -D top_variant=base`` with the repair variant's partition views. The grid, the database and the workload are those of top-signoff-3, so only the feed changed.

.. code-block:: text

   PASS  power        4 of 4 items passed, 115 s
   OPEN  ir           0 of 2 items passed, 248 s
           fail drop/VDD: 2.6576 % (at most 2), 16.7 mV at u_part2 (329.157, 52.404)
           fail drop/VSS: 2.4771 % (at most 2), 15.6 mV at u_part1 (195.669, 52.159)
   figures: power_mw=253.21

.. list-table::
   :header-rows: 1

   * - rail
     - one point per bump (top-signoff-3)
     - 16 um pads (this run)
   * - VDD
     - 3.20%, 20.1 mV
     - 2.66%, 16.7 mV
   * - VSS
     - 3.05%, 19.2 mV
     - 2.48%, 15.6 mV

The worst nodes are still the partitions' centres, where the analysis places each partition's 56 mW. The largest segment currents are on M9 and M8 beside the bumps over the partitions (6.7 mA) and on the M6-M7 cuts over the partitions (4.3 mA), so what is left lies in the path from the mesh down to the partitions' M6 pins, which only M7 straps of 0.544 um at a 5.4 um pitch serve. Denser M7 over the partitions would change the grid and rerun the top from its floorplan, which this run did not try. The target stays missed after three attempts and is listed with this figure. The pad size is an assumption that chip integration must confirm (Integration notes).
