Top sign-off 2: the top on the routed partition, and flat timing
================================================================

The first sign-off run of the top on the reopened RTL, on top-route-9's layout after its fourth detailed-route pass (15 router markers left, no clean route, no repair stage), with the routed partition's views (part-route-4, base): ``make top-final`` and ``signoff run signoff/dqs_top.toml -j 6 --record``. The committed feed points were those of the old die, and the run's first ``rebuilt`` check failed on them, so signoff/dqs_top.power.toml was copied again from the floorplan's output before the run was started once more.

What passes
-----------

Lock, design, placement, size, structure, grid, equivalence, RTL, parasitics, corners, macros, constraints, SDC and power pass. The port registers now lie within the skew limit, and the top's scan_out ports all have buffers, so their two pending rows were removed, as was the power row: the workload run passes on the final netlist and gives the top's power.

What fails
----------

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-2
     - cause
   * - setup at SS
     - -40.6 ps on 1 of 5,932 endpoints
     - ``u_regs/captured_write`` to the enable of ``u_regs/u_response_gate``
   * - hold at FF, SS
     - -13.2 ps on 30 endpoints, -1.5 ps on 1
     - ``eg_pause`` inputs to their pin registers; a credit flop to a scan input
   * - slew at SS
     - 179 pins over 320 ps, worst 468.2 ps
     - scan-enable fanout and nets of ``u_fifo2``
   * - clock pin slew at TT
     - 115.4 ps on 3 of 2,357 pins (limit 60 ps)
     - ``u_regs/captured_data``
   * - routing, LVS shorts
     - 15 markers, 2 short groups
     - the route's last markers (top-route-9)
   * - crossings
     - 14 reset crossings unlisted in shift mode
     - the reset synchronizers' first stages are scan flops
   * - static IR drop
     - 7.78% on VDD, 5.14% on VSS (limit 2.0%)
     - see below
   * - wells
     - 1,936 n-well pieces without a tap
     - the command does not see the taps inside the partitions (pending row, tool)

The top's repair stage is for the timing, slew and clock slew misses, and the clean route for the markers. The shift-mode crossings are those of the reset pins into the synchronizers' first stages and the AXI slave's registers. In shift, scan_en selects every flop's scan input and opens every clock gate, so the pins reach no register. They now have an entry of their own for shift mode in the top's sign-off configurations, and ``signoff run signoff/dqs_top.toml --only crossings`` then passed on this layout (8 items).

Static IR drop
--------------

The top was measured for the first time. The workload's power is 28.9 mW in the top's own cells and command FIFO macros, and the drop map (ir/VDD.voltage.csv) shows two causes:

.. list-table::
   :header-rows: 1

   * - where
     - worst drop on VDD
     - mean
   * - the north strip's first row, y = 107.19 um
     - 49.0 mV (7.8%)
     - 31.5 mV
   * - every other row of the north strip
     - 14.4 to 17.7 mV (2.3 to 2.8%)
     - 7.6 to 8.9 mV
   * - the south strip
     - 3.6 mV
     - 
   * - VSS at the FIFO macros in the channels
     - 32.4 mV at ``u_fifo2`` (5.1% on VSS)
     - 

- The rail under the north strip's first row runs along the partitions' top edge, inside the 1.08 um halo of the partition macro grid, where pdngen draws no stack from the rails to M7. It is fed only in the channels and side margins, 121.6 um apart, and the stack thinning of top-route-9 left a third of those.
- The feed points lie in two rows, at y = 37.1 and 87.1 um, over the partitions. The north strip, where the top's logic is, is 20 to 37 um from the nearer row, so its current runs up the M9 and M7 straps. The drop along a rail between stacks is about 1.3 mV by the specification's estimate, so the rows' 8 mV mean comes from the straps and the feed.
- The FIFO macros' supply pins are reached by the M7 straps that cross the 12 um channels, two of each net.

Each fix changes the grid or the feed points, which are settings of the top's floorplan, so they need a rebuild of the top from synthesis (about 3 h to a routed database): feed rows placed so that one runs over the north strip, stacks along the partitions' top edge (a smaller halo above and below the partitions), and more straps over the FIFO macros. None of these was made in this session.

Flat timing
-----------

``make flat-timing`` (flat-timing-2) on this run's netlist and parasitics and on the partition's (part-route-4, extracted by the sign-off command in a run of its own, ``--only parasitics,slack``):

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
     - port skew on clk
   * - func, SS
     - -40.6 ps
     - -1.5 ps
     - 33.2 ps
   * - func, FF
     - +298.1 ps
     - -8.2 ps (17 endpoints)
     - 34.7 ps
   * - shift, SS
     - +1,083.3 ps
     - -1.5 ps
     - 33.2 ps
   * - shift, FF
     - +1,149.9 ps
     - -8.2 ps
     - 34.7 ps

The partitions' flops are clocked 4 to 50 ps after the top's registers next to them at FF (49.6, 4.3, 47.1 and 36.1 ps for u_part0 to u_part3), against 74 to 126 ps in flat-timing-1, and the port registers spread 33 ps against the limit of 58.8 ps. The worst hold path across the boundary is -7.4 ps, from ``u_egress/pause[18]`` to ``u_part0/pause_held[18]``. The other misses are the top's own (above). Setup into and out of the partitions holds by 316 ps and 383 ps at FF.
