Top IR 5: every bump pad over three straps of its rail
====================================================

top-ir-4 put the worst VDD node at u_part2 and traced it in part to its bumps at x = 300 and 350 um, which cover two M9 straps of their rail where the others cover three. The M9 straps of each rail are 5.6 um apart and the bumps 50 um apart, so each column of bumps sits 0.4 um further off its straps than the one before, and a 16 um pad covers two or three of them. This run judges how much that costs before the grid is changed.

What was run, on commit 5906dea: the grid of top-route-14's repair database was torn up in a copy and built again by pdngen from flow/top/pdn.tcl with one line changed, M9 straps of 1.5 um at a 5.0 um pitch (a tenth of the bump pitch, with the same 1.0 um spacing), so that every pad covers exactly three straps of its rail. flow/top/feed_points.tcl then wrote the feed points of the new straps, 792 on VDD and 759 on VSS, against 720 and 736. A control copy was built again from the unchanged pdn.tcl, and its feed points equal signoff/dqs_top.power.toml line for line. Both copies ran the power and IR checks alone (``signoff run ... --only power,ir -j 2``) from configurations in the build folder that include the locked limits and each copy's points. M9 carries no signal, so the signal wires of both copies are those of the signed top.

.. code-block:: text

   control   fail drop/VDD: 2.6329 % (at most 2), 16.6 mV at u_part2 (329.157, 52.404)
             fail drop/VSS: 2.4741 % (at most 2), 15.6 mV at u_part1 (195.669, 52.159)
   M9 5.0    fail drop/VDD: 2.5765 % (at most 2), 16.2 mV at u_part2 (329.157, 52.404)
             fail drop/VSS: 2.4919 % (at most 2), 15.7 mV at u_part1 (195.669, 52.159)

.. list-table::
   :header-rows: 1

   * - rail
     - top-signoff-11
     - control copy
     - three straps under every pad
   * - VDD
     - 2.63%, 16.6 mV at u_part2
     - 2.63%, 16.6 mV at u_part2
     - 2.58%, 16.2 mV at u_part2
   * - VSS
     - 2.47%, 15.6 mV at u_part1
     - 2.47%, 15.6 mV at u_part1
     - 2.49%, 15.7 mV at u_part1
   * - power
     - 253.1 mW
     - 253.1 mW
     - 253.1 mW

Aligning the straps to the bumps is worth 0.4 mV on VDD and nothing on VSS, so the spread between the partitions does not come from the pads. The drop lies below the M8 and M9 mesh, as top-ir-3 and top-ir-4 found. Sign-off takes 0.401 ohm a square for M7 to M9 and 8.2 ohm a cut for V6 and V7, so one 0.544 um M7 strap has 0.74 ohm/um, and 0.544 um is the widest M7 strap that the technology's width table allows. More current into the partitions' M6 pins needs more M7 straps, and twice as many took the drop only to 2.39% (top-ir-4).

The grid change was not taken into the flow, since 0.05% does not justify rebuilding the top from its floorplan. This is the fifth attempt at the top's IR drop, and the row stays in signoff/pending. The regrid script and the two configurations were kept in the build folder and not committed, since the grid change is not in the flow.
