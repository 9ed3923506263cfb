Top sign-off 3: the wider mesh measured
=======================================

A whole sign-off run of the top on top-route-12's layout after its fourth detailed-route pass (50 router markers left, no clean route, no repair stage), with the signed partition's views and GDS (part-repair-9): ``make top-final THREADS=6``, then ``signoff run signoff/dqs_top.toml -D part_variant=repair -D part_lef=... --record`` on the views of ``make part-views PART_VARIANT=repair``, commit 8603d75, 14 min.

The partition's own run (part-signoff-7) was in build/signoff/dqs_part this time, so the top's power counts each partition at its 56.0 mW: 253.2 mW against 28.9 mW in top-signoff-2, which had no partition run to read. The IR figures of top-signoff-2 therefore left the partitions' current out.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-2 (top-route-9)
     - top-signoff-3 (top-route-12)
   * - static IR drop, VDD
     - 7.78%, north strip, partitions at 0 W
     - 3.20% (20.1 mV at ``u_part2``), partitions at 56 mW each
   * - static IR drop, VSS
     - 5.14%
     - 3.05% (19.2 mV at ``u_part0``)
   * - setup at SS
     - -40.6 ps, 1 endpoint
     - -11.8 ps, 1 endpoint (``u_regs/captured_write`` to the enable of ``u_response_gate``)
   * - hold at FF
     - -13.2 ps, 30 endpoints
     - -2.8 ps, 3 endpoints
   * - slew at SS
     - 179 pins, worst 468.2 ps
     - 159 pins, worst 504.1 ps
   * - clock pin slew at TT
     - 3 pins, 115.4 ps
     - 7 pins, 93.7 ps
   * - routing markers
     - 15
     - 50
   * - DRC
     - passed
     - 2 M7 bends (M7.AUX.3) at x = 249.76 um, at an M7 routing marker
   * - LVS shorts
     - 2 groups
     - 2 groups (VSS to three signal nets, two nets of one shaper)

Lock, rebuilt (the new feed points), design, placement, size, structure, grid, equivalence, crossings, macros, parasitics, corners, RTL, constraints, exceptions, power, SDC and goals pass. The wells item still reports 1,936 n-well pieces of the partitions as untapped, which stays a ``tool:`` row.

IR drop
-------

The worst nodes are now the partitions themselves: the analysis puts each partition's current into one node at the centre of the instance (u_part2 at 329.2, 52.4 um), and the mesh around it carries all 89 mA. The north strip and the FIFO macros are below those figures. An estimate with the feed rows moved onto the partitions' centres (y = 106.3, 56.3 and 6.3 um) gave no gain (30.1 against 31.1 mV on VDD, and 33.7 against 30.0 mV on VSS, top-place-4's method), so the rows stay where they are. M8 and M9 are at the widest straps and the smallest pitch that their rules allow without extra cut rules, so the drop that is left is not fixed by the mesh alone. We have not found a fix within the 50 um feed pitch.

Not run
-------

The top's clean route and repair stage were not run on this layout, nor flat timing, so the routing, slew, clock slew and timing rows are those of the layout after pass 3.
