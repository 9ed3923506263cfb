Top route 9: the top on the routed partition, with fewer rail stacks
====================================================================

top-route-8's last markers were read after its fourth pass: 57 of 79 were signal wires against the pads of the via stacks from the M1/M2 rails to the M7 straps, in the north strip at the straps' pitch (M6 27, M3 21). pdngen puts a stack at every rail under every strap of the same net, and each leaves a pad on M3 to M6 under the buses to the partitions.

Change
------

flow/top/thin_stacks.tcl, run after pdngen, keeps a rail's stacks under every third strap of its net, one strap further along on each following rail, and removes the rest with their patches. Each strap still feeds every third rail of its net, and no rail runs more than 16.2 um from a stack. The specification's Power section works out the drop along a rail (about 0.2% of 0.63 V, against 0.14 mV with every stack). ``check_power_grid`` still finds every rail connected::

    VSS: 41 rails, 98 straps
    Rail stacks: 2616 kept, 5231 removed
    [INFO PSM-0040] All shapes on net VDD are connected.

This is the first top on the routed partition's views (``make top-route TOP_ROUTE_END_ITER=3 THREADS=8``, from synthesis, since the grid and the views changed). The partition is part-route-4 as the route left it.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS, FF
     - other
   * - clock tree and its repair
     - +2.1 ps
     - +13.7 ps, +4.7 ps
     - 
   * - global route
     - +0.3 ps
     - +12.1 ps, +9.6 ps
     - 0 overflow, 311,667 um
   * - detailed route, pass 3 (flow's extraction)
     - -40.6 ps
     - -1.5 ps, -15.1 ps (total -142.5 ps)
     - 189 slew, capacitance and fanout misses

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
   * - top-route-8 (6 threads, every stack)
     - 11,236 (46 min)
     - 2,294 (67 min)
     - 1,500 (40 min)
     - 79 (22 min)
   * - top-route-9 (8 threads, a third of the stacks)
     - 8,917 (34 min)
     - 1,296 (47 min)
     - 726 (21 min)
     - 15 (11 min)

Of the 15 markers after pass 3, 10 are shorts, 6 of them signal against VDD or VSS on M3 (5) and M5 (1) and 2 pairs of an M6 wire over the east edge of ``u_part1`` with VSS. The other 5 are end-of-line and spacing markers between two FIFO nets on M2 and one M5 spacing against VSS.

The detailed route cost the timing that the global route had. The worst slew misses are on the scan-enable nets of the top's registers (up to 468 ps against 320 ps), which the top's repair stage is for.

Clean route
-----------

``make top-route-clean`` reroutes the nets that the markers name, now with the held shapes near them drawn as obstructions (flow/eco/route.tcl). Its first run released 11 nets and 238 more with wires over their cells, and the router went from 1,356 to 23 violations in six passes, then 17 in a pass on stubborn tiles. The second round, in the same session, stopped with DRT-0218 on 7 nets, as part-repair-5's did, and the stage now runs each round in a session of its own.

Repair stage (stopped)
----------------------

``make top-repair THREADS=4`` ran on this layout with top-signoff-2's extraction. Its edits, judged in the stage's own session with placement parasitics on the touched nets, close the timing::

    changes: 391 cells added, 39 resized, 0 removed, 0 moved, 775 nets with other pins, 854 touched nets, 463 wires removed
    edited slow setup: worst 7.3 ps, total 0.0 ps
    edited fast hold: worst 10.0 ps, total 0.0 ps
    edited max slew: 60 pins over the limit, worst 347.6 ps against 320.0 ps
    edited typical clock pin slew: worst 133.5 ps at u_fifo2/u_ram/u_macro/rclk, 4 pins over 60 ps

Its ECO route held 21,723 nets, rerouted 600 beside the changed cells and drew 511,534 obstructions. It was stopped as it began, since the machine's memory was down to 7 GB with the class-7 ECO's route and a CI run beside it. 60 slew misses and the FIFO's clock pin slew are left by the edits themselves, and the layout is to be rebuilt for the IR drop in any case (top-signoff-2).
