Top place 4: the M8/M9 mesh, judged by IR estimate
===================================================

The partition's own sign-off run gives it 56.0 mW at SS (part-signoff-6), and the sign-off command counts each copy at its own run's power at the top. Four partitions then draw about 0.36 A at 0.63 V through the top's mesh, while the top's own logic draws about 13 to 29 mW. top-place-3 judged the grid with the partitions at 0 W, so this run asks how much of the mesh the partitions' current needs.

Estimate
--------

The top was placed twice: on the partition's placed views (``make top-place TOP_PART_SOURCE=placed THREADS=4``, commit c1f0895, 8 min), and again on part-route-6's views as the first stages of the next route. ``analyze_power_grid`` ran on each placed database at SS with the grid rebuilt by pdngen from a trial copy of flow/top/pdn.tcl, fed at points found on the new M9 straps as flow/top/feed_points.tcl finds them, with 56 mW or 0 W on each partition, 1.0 mW on each FIFO macro and 10% input activity on the other cells. The tool takes its supply as 1.0 V, so every drop below is scaled to the current at 0.63 V. These are estimates, since the power is vectorless and the tool puts each macro's current into one node.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps (width, pitch of a VDD/VSS pair)
     - worst VDD drop, partitions at 56 mW
     - partition pins
     - FIFO macros
     - north strip cells
   * - 1.6 um at 21.6 and 25 um (the grid until now)
     - 77.1 mV
     - 58 to 77 mV
     - 59 to 70 mV
     - 41 to 50 mV
   * - 2.0 um at 10.8 and 10.0 um
     - 50.7 mV
     - 41 to 51 mV
     - 33 to 40 mV
     - 18 to 21 mV
   * - 2.0 um at 6.0 um on M8 only
     - 36.7 mV
     - 29 to 37 mV
     - 24 to 36 mV
     - 13 to 17 mV
   * - 2.0 um at 6.0 um on M9 only
     - 65.1 mV
     - 54 to 65 mV
     - 47 to 57 mV
     - 35 to 39 mV
   * - 1.8 um at 5.6 um on both (taken)
     - 31.1 mV
     - 25 to 31 mV
     - 23 to 30 mV
     - 9 to 12 mV

With the partitions at 0 W the taken mesh gives 5.5 mV in the north strip against 17.7 mV, and 25.4 mV at the FIFO macros against 46.7 mV (VDD, on part-route-6's views).

Most of the gain is on M8, which carries the current of each column of feed points along the rows. The straps are 1.8 um wide, below the 1.805 um at which the rules ask for more cuts, 1.0 um apart as the spacing table asks for wires wider than 1.0 um, and well under the 2.0 um maximum width. The DRC deck has no density rule on M8 or M9. Since M8 and M9 carry no signals, the wider mesh costs no routing track.

What is left
------------

The estimate stays above the top's 12.6 mV (2.0%) at the partitions' pins and at the FIFO macros, even with the partitions at 0 W at the FIFOs. The sign-off command measured 3.20% on VDD and 3.05% on VSS on this mesh, at the partitions' centres (top-signoff-3), against 7.78% and 5.14% for the first mesh with the partitions at 0 W (top-signoff-2). The feed points along a row are now 44.8 to 50.4 um apart, since each sits on the strap of its rail nearest to 50 um from the last and the straps are 5.6 um apart.
