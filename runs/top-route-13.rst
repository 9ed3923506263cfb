Top route 13: one command FIFO to a channel, the partitions' pins under the slew limit
=====================================================================================

Three faults of the signed top (top-repair-8) have their cause in its floorplan or constraints, so one rebuild of the top from synthesis takes all three fixes. It was run from a clean clone of commit 99422c7 with the changes below, on the partition views of part-route-6 and the partition GDS of part-repair-9. The changes are kept on branch ``top-floorplan`` (commit b0fee6b) and are not on main, since this run misses timing that release 1.0 meets.

- Router markers. 16 of the 18 markers of top-route-clean-2 sat where the lower FIFO of the middle channel routed past the pins of the upper one. Every FIFO now stands at the north end of the channel east of its partition, mirrored so that its pins face the open side, and FIFO 3 in an east margin as wide as a channel (flow/top/geometry.tcl, macros.tcl, tapcell.tcl). The die grows from 529.0 to 537.4 um wide (66,700 um2 against the goal of 70,000), and the feed points follow it (signoff/dqs_top.power.toml, written by make top-floorplan).
- Slew at the partitions' pins. The partitions' views carry no transition limit on their pins, so 169 of them were at up to 708 ps (flat-timing-7). The top's SDC of both modes sets the cells' 320 ps limit on the whole design, so that the flow's repair buffers those wires.
- Slew at the top's own drivers. The six drivers over the limit in top-signoff-9 were at 303 to 316 ps before the repair stage, on sign-off's extraction as on the flow's, and the repair's ECO route added 10 to 16% to their wires (for example evt_qid[119], 33.9 to 37.7 fF). The record of top-repair-8 put this down to the flow's extraction, which is wrong. The repair's slow-driver step now also takes drivers within 10% below the limit (``TOP_REPAIR_SLEW_GUARD``).

``make top-cts THREADS=4``, ``make top-final THREADS=6`` and ``make top-repair THREADS=4``, then ``signoff run signoff/dqs_top.toml -j 6`` on the repaired top (top-signoff-10, not recorded in runs/signoff.csv). The partition's own run is that of part-signoff-8.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-clean-2, top-repair-8, top-signoff-9
     - this run (top-signoff-10)
   * - global route overflow, runtime
     - 0, 108 s
     - 0, 10 s
   * - markers after the route's pass 3, after the clean route
     - 50, 18
     - 14, 0
   * - repair stage: cells added, resized, nets routed
     - 259, 104, 701
     - 674, 134, 1,539
   * - routing check
     - 18 markers (pending)
     - passed
   * - slew at SS (top's cells and partition pins)
     - 7 pins, worst 334.3 ps (partition pins not judged, 169 over)
     - 11 pins, worst 345.4 ps at place3895/A, one partition pin (u_part3/cfg_wdata[6], 323.0 ps)
   * - clock pin slew at TT
     - 6 pins, worst 72.9 ps
     - 8 pins, worst 90.4 ps at u_regs/response_data[7]
   * - setup at SS, functional
     - +16.0 ps
     - -58.0 ps, 4 endpoints, u_regs/captured_address[2] to u_regs/response_data[5]
   * - hold at FF
     - +6.4 ps
     - -16.1 ps, 132 endpoints, g_shaper[6]
   * - port register skew on clk
     - met
     - 68.4 ps at SS against 58.8 ps, 9 of 516 registers, u_dq_out/dq_valid[3]
   * - DRC, IR drop (VDD, VSS)
     - passed, 2.66%, 2.48%
     - passed, 2.63%, 2.47%
   * - die
     - 529.0 x 124.2 um
     - 537.4 x 124.2 um

The floorplan change did what it was for: the route is clean without any ECO round, and global routing needs a tenth of the time. The slew limit at the partitions' pins holds the wires to them, with one pin 3 ps over. The rebuilt top misses timing that the signed one meets, and these misses are new and have not been worked: setup in u_regs, hold at FF in the shapers, and the port registers of u_dq_out, whose clock arrives 68 ps after the others. The repair stage judged hold met on its own estimate (+10.0 ps at FF), with 2,399 nets routed or rerouted by the stage, and sign-off's extraction of those nets was not compared with it. One slew pin is the input of a far clock sink's new leaf buffer (clkbuf_far), whose branch now runs 88 um. The clock pin slew grew to 90.4 ps on u_regs's response clock. Flat timing was not run on this top.
