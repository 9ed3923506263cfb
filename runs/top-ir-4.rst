Top IR 4: M7 straps doubled over the partitions, on a regridded copy
====================================================================

top-ir-3 left the top's drop between the M8 and M9 mesh and the partitions' M6 pins, which only the M7 straps serve (0.544 um at a 5.4 um pitch for each rail). This run judges denser M7 over the partitions before the floorplan is changed for it. The grid of the signed top (top-repair-8, repair variant) was torn up in a copy of its database and built again by pdngen, with one macro grid for each partition instance in place of the shared one. Each instance grid carries the M7 straps of the core grid at the same places, joined to the partition's M6 pins and to the M8 straps. The run with doubled straps adds a second set of VDD and VSS straps halfway between them, so that each rail has a 0.544 um strap every 2.7 um over the partitions. A control run with the instance grids and the core grid's straps alone shows what the regrid itself changes.

Both copies ran the power and IR checks only (``signoff run signoff/dqs_top.toml --only power,ir -D top_variant=... -j 2``), with the partitions at the 56 mW of their own run and the feed points of signoff/dqs_top.power.toml. The signal wires were left as routed, so the copies are not legal layouts and no other check was run on them. The scripts were not committed, since the grid change is not in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-9
     - control, same straps
     - M7 doubled over the partitions
   * - VDD drop, worst node
     - 2.66%, 16.7 mV at u_part2
     - 2.67%, 16.8 mV at u_part2
     - 2.39%, 15.1 mV at u_fifo3
   * - VSS drop, worst node
     - 2.48%, 15.6 mV at u_part1
     - 2.62%, 16.5 mV at u_fifo0
     - 2.61%, 16.5 mV at u_fifo0
   * - worst VDD node of each partition (mV)
     - 
     - 10.6, 12.0, 16.8, 13.2
     - 8.0, 9.8, 13.8, 7.9
   * - worst VSS node of each partition (mV)
     - 
     - 14.1, 15.6, 7.7, 13.5
     - 11.2, 10.9, 6.1, 11.4

The doubled straps take 3 to 5 mV off every partition, but u_part2's VDD stays at 13.8 mV against the 12.6 mV of the 2.0% limit. Its VDD bumps at x = 300 and 350 um each cover two M9 straps where the others cover three (signoff/dqs_top.power.toml), which is why u_part2 has the worst VDD and the best VSS. The control shows that the instance grids trim the core straps inside their halo, next to the FIFO macros in the channels, and u_fifo0's VSS node rose from below the partitions' figures to 16.5 mV. A grid change for the flow would keep the core straps whole beside the FIFOs and would need the bump pads aligned to their rail's straps as well. This is the fourth attempt at the top's IR drop, and the target stays missed.
