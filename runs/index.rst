Runs
====

Each row is a run that decided something. Times are at SS with 5% derates and the specification's uncertainty. A dash means the stage did not measure the figure. Records of the runs are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, core area
     - record
   * - bench-1
     - dqs_top
     - RTL testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-1.rst
   * - part-place-2
     - dqs_part
     - detailed placement
     - -70.4
     - -13.5
     - 
     - 
     - 
     - 36,833, 12,421 um2
     - part-place.rst
   * - top-place-1
     - dqs_top
     - global placement
     - -331.7
     - -5.89
     - 
     - 
     - 
     - 17,888, die 563.5 x 125.3 um
     - top-place-1.rst
   * - part-place-3
     - dqs_part
     - detailed placement
     - -16.4
     - -1.23
     - 
     - 
     - 
     - 36,615, 12,421 um2
     - part-place.rst
   * - part-place-4
     - dqs_part
     - clock tree, repaired
     - -9.0
     - -0.02
     - +11.4 ps SS, +9.5 ps FF
     - 
     - 
     - 45,829, 61.8% of 12,421 um2
     - part-cts.rst
   * - part-grt-4
     - dqs_part
     - global route
     - -3.8
     - -0.02
     - 
     - 0
     - 
     - 
     - part-cts.rst
   * - visibility-1
     - dqs_part
     - RTL testbench, synthesis without placement
     - 
     - 
     - 
     - 
     - 
     - 38,048 (not adopted)
     - visibility-1.rst
   * - top-place-2
     - dqs_top
     - detailed placement
     - +42.2
     - 0
     - -10.9 ps at FF, before repair
     - 
     - 
     - 17,560, die 544.5 x 121.5 um
     - top-place-2.rst
   * - top-cts-1
     - dqs_top
     - clock tree, global route stopped
     - -0.5
     - -0.001
     - -66.0 ps at FF
     - about 850 H, 10,258 V
     - 
     - 23,896, die 544.5 x 121.5 um
     - top-cts-1.rst
   * - top-grt-1
     - dqs_top
     - global route (detailed route stopped, 17,023 violations after its first pass)
     - -38.8
     - -0.59
     - +9.5 ps SS, +8.3 ps FF
     - 0
     - 
     - 23,248, die 544.5 x 127.4 um
     - top-grt-1.rst
   * - part-route-1
     - dqs_part
     - detailed route, killed (out of memory) in iteration 2
     - 
     - 
     - 
     - 
     - 3,137 after iteration 1
     - 
     - part-route.rst
   * - part-route-2
     - dqs_part
     - GDS (flow's extraction)
     - -9.0
     - -0.02
     - +19.4 ps SS, +4.7 ps FF
     - 0
     - 0
     - 48,652, 62.7% of 12,421 um2
     - part-route.rst
   * - part-signoff-1
     - dqs_part
     - whole sign-off run, FAIL (bench open)
     - -2.5
     - -0.013
     - +4.5 ps
     - 
     - 0 (drc passed)
     - 6,193 um2 of cells, die 12,910 um2
     - part-route.rst
   * - visibility-2
     - dqs_part
     - RTL testbench, synthesis without placement
     - 
     - 
     - 
     - 
     - 
     - 28,496 (not adopted)
     - visibility-2.rst
   * - visibility-2-place
     - dqs_part
     - detailed placement (not adopted)
     - -46.3
     - -10.2
     - 
     - 
     - 
     - 36,052, 54.8%
     - visibility-2.rst
   * - model-2
     - port model (Murphi)
     - 3,386,855 states, no error
     - 
     - 
     - 
     - 
     - 
     - 
     - model-2.rst
   * - part-repair-1
     - dqs_part
     - ECO on the routed database, detailed route stopped
     - +8.3 (before detailed route)
     - 0
     - +14.0 ps SS, +3.3 ps FF (before detailed route)
     - 
     - 1,330 after pass 2
     - 48,672
     - part-repair-1.rst
   * - part-route-3
     - dqs_part
     - GDS and views, routed with 0 violations in 7 passes
     - -24.3 (+1.9 at global route)
     - -0.136
     - +5.9 ps FF
     - 0
     - 0 (router)
     - 48,405, 62.6%
     - part-route-3.rst
   * - part-signoff-2
     - dqs_part
     - whole sign-off run, OPEN (every miss listed), 20 passed
     - -15.9
     - -0.057
     - +3.0 ps
     - 
     - 0
     - 6,177 um2 of cells, core 12,421 um2
     - part-route-3.rst
   * - top-route-2
     - dqs_top
     - detailed route stopped in pass 11 (global route on routed views)
     - -2.0 (global route)
     - -0.008
     - +10.3 ps SS, +10.0 ps FF (global route)
     - 0
     - 224 after pass 10
     - 24,135, die 544.5 x 127.4 um
     - top-route-1.rst
   * - top-route-4
     - dqs_top
     - GDS, detailed route limited to 5 passes
     - -35.6
     - -0.66
     - -18.1 ps SS, -15.6 ps FF
     - 0
     - 858 (router)
     - 24,135, die 544.5 x 127.4 um
     - top-route-1.rst
   * - top-signoff-1
     - dqs_top
     - whole sign-off run on the stopped route, FAIL
     - -49.2
     - -0.89
     - -7.9 ps SS, -15.6 ps FF
     - 
     - 25 of 29 routing items fail, 28 shorts
     - 24,135, die 544.5 x 127.4 um
     - top-signoff-1.rst
   * - top-route-5
     - dqs_top
     - detailed route stopped in pass 3 (part-route-2 views)
     - -74.4 (global route)
     - -0.943
     - +10.8 ps SS, +8.7 ps FF (global route)
     - 0
     - 3,201 after pass 2
     - 23,321, die 544.5 x 127.4 um
     - top-route-5.rst
   * - top-route-6
     - dqs_top
     - detailed route stopped in pass 8 (part-route-3 views)
     - -11.4 (global route)
     - -0.017
     - +15.5 ps SS, +9.8 ps FF (global route)
     - 0
     - 54 after pass 7
     - 22,310, die 544.5 x 127.4 um
     - top-route-5.rst
   * - top-route-7
     - dqs_top
     - detailed route stopped in pass 4 (two-column via stacks)
     - +0.6 (global route)
     - 0
     - +14.6 ps SS, +9.2 ps FF (global route)
     - 
     - 63 after pass 3
     - 22,239, die 544.5 x 127.4 um
     - top-route-7.rst
   * - top-route-7b
     - dqs_top
     - detailed route terminated in pass 1, no database
     - 
     - 
     - 
     - 
     - 10,988 after pass 0
     - 22,239, die 544.5 x 127.4 um
     - top-route-7.rst
   * - flat-timing-1
     - both levels flat
     - sta on both sign-off runs' netlists and parasitics
     - -29.7
     - -1.72
     - -75.0 ps SS, -15.6 ps FF
     - 
     - 
     - 
     - top-signoff-1.rst
   * - debt-1
     - dqs_part
     - RTL testbench, synthesis without placement (not taken)
     - 
     - 
     - 
     - 
     - 
     - 38,839 (23,667 before, same count)
     - debt-1.rst
   * - part-route-4
     - dqs_part
     - GDS and views of 8be0ec9, routed with 0 violations in 8 passes
     - -4.4 (-0.25 at global route)
     - -0.014
     - +3.8 ps FF
     - 0
     - 0 (router)
     - 45,315, 62%
     - part-route-4.rst
   * - class7-bench-1
     - dqs_top
     - RTL testbench, class7 run on the frozen RTL (fails as it must)
     - 
     - 
     - 
     - 
     - 
     - 
     - class7-bench-1.rst
   * - fifo-1
     - dqs_top
     - RTL testbench, partition synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - fifo-1.rst
   * - visibility-3-base
     - dqs_part
     - detailed placement of 6043be0
     - -25.4
     - -0.87
     - 
     - 
     - 
     - 38,897, 55.4%
     - visibility-3.rst
   * - visibility-3-head
     - dqs_part
     - detailed placement of 5e22b69
     - -46.3
     - -10.2
     - 
     - 
     - 
     - 36,052, 54.8%
     - visibility-3.rst
   * - spare-base
     - dqs_part
     - detailed placement, without spare cells
     - -46.3
     - -10.2
     - 
     - 
     - 
     - 36,052, 54.8%
     - spare-1.rst
   * - visibility-3-view
     - dqs_part
     - detailed placement, decoded event buffer alone
     - -106.4
     - -3.93
     - 
     - 
     - 
     - 36,822, 54.7%
     - visibility-3.rst
   * - visibility-3-gates-only
     - dqs_part
     - detailed placement, stage 0 enables alone
     - -57.4
     - -3.14
     - 
     - 
     - 
     - 36,449, 55.0%
     - visibility-3.rst
   * - visibility-3-gates
     - dqs_part
     - detailed placement, both changes (334fb98)
     - -8.1
     - -0.15
     - 
     - 
     - 
     - 36,598, 54.7%
     - visibility-3.rst
   * - spare-2
     - dqs_part
     - detailed placement, 432 spare cells
     - -48.4
     - -10.3
     - 
     - 
     - 
     - 36,484, 55.2%
     - spare-1.rst
   * - bench-2
     - dqs_top
     - RTL testbench, model following the command FIFO from the pins
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-2.rst
   * - part-repair-2
     - dqs_part
     - ECO on part-route-3, routed with 0 violations, GDS
     - +9.8 (flow's extraction)
     - 0
     - +17.1 ps SS, +3.5 ps FF
     - 
     - 0 (router)
     - 48,414
     - part-repair-2.rst
   * - bench-3
     - dqs_top
     - RTL testbench, node read under a full grant and event load
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-3.rst
   * - top-repair-1
     - dqs_top
     - ECO stage on stand-ins (top-route-7's global route, top-route-4's routed layout), ECO route stopped in pass 2
     - +5.2 (standin-1, before detailed route)
     - 0
     - +14.8 ps SS, +10.0 ps FF (before detailed route)
     - 
     - 10,632 after pass 1 (standin-1)
     - 
     - top-repair-1.rst
   * - eco-rtl-1
     - dqs_top
     - RTL testbench on the class-7 ECO's patched copy of the RTL, and a Yosys map of dqs_port_sched
     - 
     - 
     - 
     - 
     - 
     - dqs_port_sched 5,631 (5,689 frozen)
     - eco-rtl-1.rst
   * - debt-2
     - dqs_part
     - RTL testbench, synthesis without placement (not taken)
     - 
     - 
     - 
     - 
     - 
     - 35,534 (26,131 before, same count)
     - debt-2.rst
   * - debt-3
     - dqs_part
     - RTL testbench, synthesis without placement (not taken)
     - 
     - 
     - 
     - 
     - 
     - 29,295 (25,741 before, same count)
     - debt-3.rst
   * - mode-1
     - dqs_top
     - RTL testbench (bench and specification only, RTL unchanged)
     - 
     - 
     - 
     - 
     - 
     - 
     - mode-1.rst
   * - part-signoff-3
     - dqs_part
     - whole sign-off run on part-route-4, FAIL only on the pending rows of power and IR drop, which now pass; every other miss listed
     - -4.4
     - -0.014
     - +3.8 ps FF
     - 
     - 0
     - 5,592 um2 of cells, die 12,116 um2
     - part-signoff-3.rst
   * - part-repair-3
     - dqs_part
     - repair stage on part-route-4 (22 cells resized, 34 nets routed again), GDS; sign-off run part-signoff-4
     - +5.0 (sign-off)
     - 0
     - +3.8 ps FF
     - 
     - 128 routing and 37 DRC markers at sign-off (router 0)
     - 5,592 um2 of cells
     - part-repair-3.rst
   * - top-route-8
     - dqs_top
     - detailed route in pass 4 (79 markers after pass 3), on the partition's clock tree views
     - +1.0 (global route)
     - 0
     - +14.4 ps SS, +9.7 ps FF (global route)
     - 0
     - 79 after pass 3
     - 22,228, die 529.0 x 124.2 um
     - top-route-8.rst
   * - part-eco-1
     - dqs_part
     - class-7 ECO on part-route-4's routed database (111 spare gates, no cell added or moved), routed with 0 violations, GDS
     - -27.1 (flow's extraction)
     - -0.52
     - +14.2 ps SS, +3.4 ps FF
     - 
     - 0 (router)
     - 45,315 (none added)
     - part-eco-1.rst
   * - part-eco-2
     - dqs_part
     - class-7 ECO route with the held shapes as obstructions, stopped in its second pass at 25.7 GB; Vt-swap setup repair on part-eco-1's layout (26 cells)
     - +5.1 (flow's extraction), +5.05 (sign-off), on part-eco-1's layout with the swaps
     - 0
     - +14.2 ps SS, +3.4 ps FF
     - 
     - 5,646 after pass 1 (router), not finished
     - 45,315 (none added)
     - part-eco-2.rst
   * - part-repair-4 to -6
     - dqs_part
     - repair stage's ECO route with obstructions: 11 markers left from pass 5 on at 27 GB (4); rounds in one session stopped with DRT-0218 (5); rounds in sessions of their own (6)
     - +20.0 (stage's own session, before the route)
     - 0
     - 
     - 
     - 11 after round 1 (router)
     - 22 cells resized
     - part-repair-4.rst
   * - part-signoff-5
     - dqs_part
     - whole sign-off run on part-repair-7 (PART_VARIANT=repair), 21 checks pass
     - +0.1
     - 0
     - +3.7 ps FF
     - 
     - 12 routing markers, 11 DRC markers
     - 
     - part-repair-4.rst
   * - top-route-9
     - dqs_top
     - detailed route, 4 passes, on the routed partition's views, a third of the rail stacks
     - +0.3 at global route; -40.6 after pass 3 (flow's extraction)
     - -0.04
     - -15.1 ps FF
     - 0
     - 15 (router)
     - 22,025 cells, 24.9% of the rows
     - top-route-9.rst
   * - top-signoff-2
     - dqs_top
     - whole sign-off run and flat timing (flat-timing-2) on top-route-9's layout
     - -40.6 (1 endpoint); flat -40.6
     - -0.04
     - -13.2 ps FF; flat -8.2 ps FF
     - 
     - 15 routing markers, 2 LVS short groups; IR drop 7.78%
     - 
     - top-signoff-2.rst
   * - part-route-5
     - dqs_part
     - rebuilt from synthesis to the timing views, equal to part-route-4
     - -0.25 at global route; -4.4 at sign-off
     - -0.014
     - +3.8 ps FF
     - 0
     - 0 (router)
     - 
     - part-route-5.rst
   * - top-place-3
     - dqs_top
     - placement on the partition's placed views, new feed rows and halo, IR estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - top-place-3.rst
   * - part-repair-8
     - dqs_part
     - repair stage with a fresh router check after each clean round
     - +20.0 in the stage's session
     - 0
     - +3.8 ps FF
     - 
     - 0 after round 4 and the check
     - 22 cells resized
     - part-repair-8.rst
   * - part-signoff-6
     - dqs_part
     - whole sign-off run on part-repair-8 (PART_VARIANT=repair), 21 checks pass
     - +0.2
     - 0
     - +3.7 ps FF
     - 
     - 12 routing markers, 11 DRC markers
     - 
     - part-repair-8.rst
   * - top-route-10
     - dqs_top
     - detailed route, 4 passes, on the partition's placed views and the new grid
     - +0.6 at global route; -15.0 after pass 3
     - 
     - -5.4 ps FF
     - 0
     - 40 (router)
     - 
     - top-route-11.rst
   * - top-route-11
     - dqs_top
     - detailed route, 4 passes, on part-route-5's views and the new grid
     - +1.4 at global route; +2.4 after pass 3 (flow's extraction)
     - 0
     - -22.5 ps FF
     - 0
     - 59 (router)
     - 21,932 cells, 25.0% of the rows
     - top-route-11.rst
   * - part-route-6
     - dqs_part
     - rebuilt from synthesis to the timing views on a new machine, equal to part-route-5
     - -4.4 at sign-off
     - -0.014
     - +3.8 ps FF
     - 0
     - 0 (router)
     - 
     - part-route-6.rst
   * - top-place-4
     - dqs_top
     - placement, IR estimates of the M8/M9 mesh with the partitions' current
     - 
     - 
     - 
     - 
     - 
     - 
     - top-place-4.rst
   * - part-repair-9
     - dqs_part
     - repair stage with the route check against part-route-6, six reroute rounds
     - +20.0 in the stage's session
     - 0
     - +3.8 ps FF
     - 
     - 0 after round 7 and the check
     - 22 cells resized
     - part-repair-9.rst
   * - part-signoff-7
     - dqs_part
     - whole sign-off run on part-repair-9, every check passes but the bench's
     - +0.13
     - 0
     - +3.7 ps FF
     - 
     - 0 routing, 0 DRC, LVS passed; IR 0.96%
     - 
     - part-repair-9.rst
   * - top-route-12
     - dqs_top
     - detailed route, 4 passes, on part-route-6's views, the wider M8/M9 mesh and the partitions' edge strips closed
     - -1.3 at global route; -11.8 after pass 3 (flow's extraction)
     - -0.01
     - -5.8 ps FF
     - 0
     - 50 (router)
     - 22,101 cells, 25.1% of the rows
     - top-route-12.rst
   * - top-signoff-3
     - dqs_top
     - whole sign-off run on top-route-12's layout with the signed partition
     - -11.8 (1 endpoint)
     - -0.01
     - -2.8 ps FF
     - 
     - 50 routing markers, 2 DRC markers, 2 LVS short groups; IR drop 3.20%
     - 
     - top-signoff-3.rst
   * - flat-timing-4
     - both
     - flat timing on part-signoff-7 and top-signoff-3, scan_en held low in the functional mode (flat-timing-3 without it: -14.3 ps)
     - -11.8 (top's own path)
     - -0.012
     - -2.8 ps FF; -0.8 ps across the boundary
     - 
     - 
     - 
     - flat-timing-3.rst
   * - part-eco-4
     - dqs_part
     - class-7 ECO on part-repair-9, routed clean in six rounds, and its sign-off run
     - -12.1 (38 endpoints)
     - -0.21
     - +3.4 ps FF
     - 
     - 0 routing, 0 DRC, LVS passed; 48 slew pins
     - 111 spare gates used
     - part-eco-4.rst
   * - top-eco-1
     - dqs_top
     - the signed top reassembled with part-eco-4's layout, and its sign-off run
     - -11.8 (1 endpoint)
     - -0.01
     - -2.8 ps FF
     - 
     - as top-signoff-3; IR drop 3.16%; throughput 6.783 G cells/s
     - 
     - top-eco-1.rst
   * - top-ir-3
     - dqs_top
     - power and IR drop only, on top-signoff-3's database, each bump a 16 um pad over its rail's M9 straps
     - 
     - 
     - 
     - 
     - IR drop 2.66% VDD, 2.48% VSS (estimate)
     - 
     - top-ir-3.rst
   * - class7-throughput-1
     - dqs_top
     - RTL testbench, workload with the class-7 override traced cycle by cycle
     - 
     - 
     - 
     - 
     - 6.783 G cells/s, 59 of 60 lost slots in the window's first 330 cycles
     - 
     - class7-throughput-1.rst
   * - top-route-clean-2
     - dqs_top
     - clean route on top-route-12 and four rounds, then top-final
     - -11.6 (flow's extraction)
     - -0.01
     - -5.3 ps FF (flow's extraction)
     - 
     - 50 to 18 router markers, 16 of them beside the middle channel's FIFOs
     - 22,101 cells
     - top-route-clean-2.rst
   * - part-eco-5
     - dqs_part
     - class-7 ECO on part-repair-9 with the Vt repair after the reroute rounds, and its sign-off run
     - +6.8
     - 0
     - +3.4 ps FF
     - 
     - 0 routing, 0 DRC, LVS passed; 28 slew pins on one rerouted net
     - 111 spare gates used
     - part-eco-5.rst
   * - top-repair-2, top-signoff-4
     - dqs_top
     - the top's repair stage on top-route-clean-2, and the whole sign-off run
     - +16.8
     - 0
     - +6.1 ps FF
     - 
     - 18 routing markers, 0 DRC, no LVS short; 54 slew pins, 8 clock pins; IR drop 2.66%
     - 22,360 cells
     - top-repair-2.rst
   * - top-repair-3
     - dqs_top
     - the top's repair stage with clock leaf moves and a 20% slew margin, timing checks of sign-off only; taken back
     - -128.3 (3 endpoints)
     - -0.13
     - -1.7 ps FF
     - 
     - 131 slew pins; port skew 191 ps against 58.8
     - 
     - top-repair-3.rst
   * - top-repair-5, top-signoff-6
     - dqs_top
     - the repair stage of top-repair-2 again, and the whole sign-off run: OPEN
     - +16.8
     - 0
     - +6.1 ps FF
     - 
     - as top-signoff-4
     - 22,360 cells
     - top-signoff-6.rst
   * - flat-timing-5
     - both
     - flat timing on part-signoff-7 and top-signoff-6: PASS
     - +13.2
     - 0
     - +4.6 ps FF; +7.1 ps across the boundary
     - 
     - port registers 27.1 ps from their mean
     - 
     - top-signoff-6.rst
   * - top-eco-2, flat-timing-eco-2
     - both
     - the repaired top reassembled with part-eco-5, its sign-off run (OPEN) and flat timing after the ECO (PASS)
     - +6.8 (flat), +16.8 (top)
     - 0
     - +4.8 ps FF (flat)
     - 
     - IR drop 2.62%; throughput 6.783 G cells/s with the override
     - 
     - top-eco-2.rst
   * - part-signoff-8, part-eco-6
     - dqs_part
     - both partition configurations again after the stale setup rows were removed: OPEN
     - +0.13, +6.8
     - 0
     - +3.7 ps FF, +3.4 ps FF
     - 
     - as part-signoff-7 and part-eco-5
     - 
     - part-signoff-8.rst
   * - top-repair-6, top-signoff-7
     - dqs_top
     - repair stage with slow drivers sized up and every far clock group on its own leaf buffer, whole sign-off run; taken back
     - +31.7
     - 0
     - -5.8 ps FF, 6 endpoints
     - 
     - 18 routing markers, DRC passed; 7 slew pins, clock pins passed
     - 
     - top-repair-6.rst
   * - top-repair-7, top-signoff-8
     - dqs_top
     - repair stage with near clock leaves on a larger buffer, sign-off stopped before DRC; taken back
     - 
     - 
     - -2.3 ps FF, 1 endpoint
     - 
     - 7 slew pins, 6 clock pins at 68.1 ps
     - 
     - top-repair-7.rst
   * - top-repair-8, top-signoff-9
     - dqs_top
     - repair stage with slow drivers sized up and far clock sinks on their own leaf buffer, whole sign-off run: OPEN
     - +16.0
     - 0
     - +6.4 ps FF
     - 
     - 18 routing markers; 7 slew pins, 6 clock pins at 72.9 ps; IR drop 2.66%
     - 22,360 cells
     - top-repair-8.rst
   * - top-eco-3, flat-timing-6, flat-timing-eco-3
     - both
     - the top of top-repair-8 reassembled with part-eco-5, its sign-off run, and flat timing before and after the ECO: PASS
     - +13.2, +6.8 (flat)
     - 0
     - +4.6 ps FF, +4.8 ps FF (flat)
     - 
     - port registers 25.8 ps from their mean
     - 
     - top-repair-8.rst
   * - release-1
     - both
     - make signoff from a clean clone, every stage to GDS, the ECO, four sign-off runs, flat timing and our own checks
     - +0.13 (partition), +16.0 (top), +13.2 and +6.8 (flat)
     - 0
     - +3.7 ps FF (partition), +6.4 ps FF (top), +4.6 and +4.8 ps FF (flat)
     - 
     - databases equal to part-route-6, part-repair-9, top-route-clean-2 and top-repair-8; the ECO one Vt swap apart from part-eco-5
     - 
     - release-1.rst
   * - flat-timing-7
     - both
     - flat timing with a check of the slew behind the partitions' pins (branch top-floorplan), on the signed layouts: FAIL
     - +13.2
     - 0
     - 
     - 
     - 169 pins over 320 ps, worst 708 ps
     - 
     - flat-timing-7.rst
   * - top-ir-4
     - dqs_top
     - power and IR checks on regridded copies of the signed top, M7 straps doubled over the partitions
     - 
     - 
     - 
     - 
     - VDD 2.39%, VSS 2.61% (control 2.67%, 2.62%)
     - 
     - top-ir-4.rst
   * - top-route-13, top-signoff-10
     - dqs_top
     - the top rebuilt with one FIFO to a channel and the slew limit on the partitions' pins (branch top-floorplan), whole sign-off run: FAIL
     - -58.0 (4 endpoints)
     - -0.15
     - -16.1 ps FF, 132 endpoints
     - 
     - 0 routing markers, DRC passed; 11 slew pins; port skew 68.4 ps against 58.8
     - 537.4 x 124.2 um
     - top-route-13.rst
   * - part-eco-7
     - dqs_part
     - slew step after the ECO's reroute rounds, on part-eco-5's database and then in a whole make part-eco (part-eco-8), sign-off runs: OPEN on the debt rows
     - +7.0
     - 0
     - +3.4 ps FF
     - 
     - electrical passed (worst 301.4 ps), routing, DRC, LVS, frozen passed; 1 buffer added
     - 
     - part-eco-7.rst
   * - top-route-14, top-signoff-11, flat-timing-8
     - dqs_top
     - the one-FIFO-a-channel top again from its tree, with smaller sink clusters and a 25% slew margin after global routing, whole sign-off run: OPEN; flat timing PASS
     - +0.2
     - 0
     - +5.3 ps FF; flat +3.2 ps FF
     - 0
     - routing, DRC and slew passed; 13 clock pins at 80.2 ps; port skew 23.4 ps; IR drop 2.63%
     - 537.4 x 124.2 um, 22,770 cells
     - top-route-14.rst
   * - top-eco-4, flat-timing-eco-4
     - both
     - the top of top-route-14 reassembled with part-eco-7, its sign-off run (OPEN), and flat timing after the ECO: PASS
     - +0.2 (top), +0.2 (flat)
     - 0
     - +5.3 ps FF (top), +2.4 ps FF (flat)
     - 
     - IR drop 2.60%; throughput 6.783 G cells/s with the override
     - 
     - top-route-14.rst
   * - top-ir-5
     - dqs_top
     - power and IR checks on a regridded copy of top-route-14, M9 straps at a tenth of the bump pitch
     - 
     - 
     - 
     - 
     - VDD 2.58%, VSS 2.49% (control 2.63%, 2.47%)
     - 
     - top-ir-5.rst
   * - top-eco-5, flat-timing-eco-5
     - both
     - the top of top-route-14 read again from its DEF with part-eco-8's abstract, its sign-off run (OPEN, frozen passed), and flat timing after the ECO: PASS
     - +0.2 (top), +0.2 (flat)
     - 0
     - +5.3 ps FF (top), +2.4 ps FF (flat)
     - 
     - frozen, routing and DRC passed; IR drop 2.60%; throughput 6.783 G cells/s with the override
     - 
     - top-eco-5.rst
   * - top-lvs-1, wells-1
     - both
     - the lvs group alone on top-route-14, and make wells on the GDS of top-route-14 and part-eco-8
     - 
     - 
     - 
     - 
     - command: 1,936 n-well pieces untapped (tool row); make wells: 0 of 1,976 and 0 of 484
     - 
     - top-eco-5.rst
   * - top-route-15
     - dqs_top
     - the top of top-route-14 routed again from its tree with a second global route without the SDC (branch leaf-layers), to the repair stage
     - +4.3
     - 0
     - +7.6 ps
     - 0
     - clock wire on M2 3,622 to 284 um; 12 clock pins over 60 ps, worst 73.1 ps; 1 routing marker (M6 spacing)
     - 537.4 x 124.2 um
     - top-route-15.rst
   * - release-2
     - both
     - make signoff in a clean clone of e5d4b1a, through the top's tree so far
     - +0.13 (partition)
     - 0
     - +3.7 ps FF (partition)
     - 
     - partition, its repair and the top's tree equal to the signed ones
     - 
     - release-2.rst
   * - release-3
     - both
     - make signoff in a clean clone of 227baf7 on a new machine, through the partition's sign-off run and the top's tree
     - +0.13 (partition)
     - 0
     - +3.7 ps FF (partition)
     - 0
     - partition route, repair and sign-off figures equal to part-route-6, part-repair-9 and part-signoff-8
     - 35,874 synthesized (partition)
     - release-3.rst
   * - class7-throughput-2
     - dqs_top
     - RTL testbench, workload with the class-7 override on four changes to the group loads in copies of the ECO's RTL, the fourth also placed
     - 
     - 
     - 
     - 
     - 6.784, 6.791, 6.793 and 6.800 G cells/s on seed 1 (6.783 before); every other run as before; attempt 4 at -44.1 ps and -8.0 ns after global routing (patched RTL -27.1 ps, -1.7 ns)
     - 5,647, 6,026, 5,925 and 6,219 cells in a port scheduler (5,631 before); 37,495 synthesized cells in the partition with attempt 4 (35,307)
     - class7-throughput-2.rst
   * - top-faults-1
     - dqs_top
     - placement on the partition's placed views, with the egress, shaper and AXI mends
     - -4.3
     - -0.030
     - 
     - 
     - 
     - 10,754 own cells (Yosys)
     - top-faults-1.rst
   * - bench-4
     - dqs_top
     - RTL testbench, the idle-lane rule in packet mode and a test for each fault found in simulation
     - 
     - 
     - 
     - 
     - 7 of 12 runs pass on both lists; packet 7.133 grants per cycle, events 7.993 (7.842 with the override), egress and axi_reset pass after the top's mends
     - 
     - bench-4.rst
   * - loads-1
     - dqs_part
     - RTL testbench and detailed placement, write-through group cache and one-cycle loads started by the arriving head (taken)
     - -44.8
     - -2.47
     - 
     - 
     - events 8.000 and 2.000 grants per cycle; override workload 6.800 G cells/s; 8 of 12 runs pass on both lists
     - 5,606 cells in a port scheduler (5,689); placement area 12,301 um2
     - loads-1.rst
   * - debt-4
     - dqs_part
     - RTL testbench and detailed placement, pass counters and masks in the choice (not taken)
     - -229.5
     - -364
     - 
     - 
     - packet 8.000 and 7.992 grants per cycle, pause and drr pass, core_reset fails
     - 7,649 um2 of cells (5,946)
     - debt-4.rst
   * - bypass-1
     - dqs_part
     - detailed placement, the write-back's address compares moved off the end of the queue choice in two ways (not taken)
     - -81.4
     - -36.6
     - 
     - 
     - the bench's output unchanged
     - 
     - bypass-1.rst
   * - bench-5
     - dqs_top
     - RTL testbench, a PORT_MODE write in the model from the pick that it counts from, and a phase that checks that pick
     - 
     - 
     - 
     - 
     - 8 of 12 runs pass on both lists; core_reset passes on seed 3 of the main list, and debt-4's final version passes it on seeds 1 to 4 of both lists
     - 
     - bench-5.rst
   * - crossings-1
     - dqs_top
     - placement on the partition's views from its clock tree, and the sign-off command's crossing check on the placed database, before and after the AXI mend
     - 
     - 
     - 
     - 
     - crossings fail before the mend (arst_n reaches 12 registers and gate enables) and pass after it
     - 
     - crossings-1.rst
   * - debt-5
     - dqs_part
     - RTL testbench and detailed placement, debt bits beside the active bits and leave sets in flops (not taken)
     - -288.7
     - -460
     - 
     - 
     - packet 8.000 and 8.000 grants per cycle on seeds 1 to 4; with bench-5's bench core_reset fails in its new phase, and class7 on the ECO's list
     - 60,627 cells, 8,749 um2 (36,697, 6,028)
     - debt-5.rst
   * - part-route-7
     - dqs_part
     - detailed route of 301d169, the first layout after the group-load mend (its repair stage not finished)
     - -17.3
     - -1.46
     - -0.22
     - 
     - 0 violations
     - 43,105 cells, 61% utilization
     - part-route-7.rst
   * - part-repair-10
     - dqs_part
     - repair stage of part-route-7, routed clean after two rounds by hand beyond its six
     - -20.1 (flow's extraction; -1.9 in the sizing before the route)
     - -2.18
     - +25.2 SS, +3.2 FF
     - 
     - no new marker against part-route-7
     - 14 cells added, 198 resized
     - part-repair-10.rst
   * - part-route-8
     - dqs_part
     - part-route-7 from the clock tree with each register file's leaf buffer one level above the flops' leaf
     - -2.07 (sign-off's extraction, 3 endpoints)
     - -0.002
     - +26.0 SS, +4.9 FF
     - 0 after the global route
     - 0 violations
     - 45,053 cells, 60.8% utilization
     - part-route-8.rst
   * - part-repair-11
     - dqs_part
     - repair stage of part-route-8: the sizing's three edits did not route clean in six rounds, so the stage now makes Vt swaps alone
     - +5.3 (flow's extraction)
     - 0
     - +27.4 SS, +4.9 FF
     - 
     - no wire changed
     - 6 Vt swaps; 8 pins at 322.8 ps against 320 ps at FF
     - part-repair-11.rst
   * - part-signoff-9
     - dqs_part
     - sign-off run of part-repair-11 (and of part-route-8's base): OPEN on the debt rows and on 8 slew pins at FF
     - +5.3
     - 0
     - +4.9 ps FF
     - 
     - DRC, LVS and routing passed
     - 36,689 synthesized cells, 12,301 um2; IR drop 0.96%, 56.56 mW
     - part-signoff-9.rst
   * - bench-6
     - dqs_top
     - RTL testbench, the first burst of a shaper after an idle time at depths 4, 16 and 40, and the token check's limit tightened without a FIFO backlog
     - 
     - 
     - 
     - 
     - 8 of 12 runs pass on seeds 1 and 2 (main list); egress fails on fe7769a's shaper at 1.816 cells over the burst bound and passes on 0702a6d at -0.184
     - 
     - bench-6.rst
   * - model-3
     - port model (Murphi)
     - 1,502,750 states, no error, two classes and the present group loads
     - 
     - 
     - 
     - 
     - 
     - 
     - model-3.rst
   * - bench-7
     - dqs_top
     - RTL testbench, the idle-lane rule from the fixed event times, two phases that count the lanes lost to group loads and three that check the loads around a lock
     - 
     - 
     - 
     - 
     - 8 of 12 runs pass on the main list, 7 of 12 on the ECO's (class7 now fails on R5-4); lock_end 139 lost lanes after 169 locked packets, unpicked_head 256 in 256 rounds, the three lock phases pass
     - 
     - bench-7.rst
   * - debt-6
     - dqs_part
     - RTL testbench and detailed placement, where debt-5's cells go, and holds in place of its S2 checks (not taken)
     - -229.2
     - -326
     - 
     - 
     - 12, 12, 12 and 10 of 12 runs on seeds 1 to 4 of the main list, 10, 11, 10 and 10 on the ECO's; core_reset waits for sweeps, class7 meets a bench weakness
     - 55,609 cells, 8,290 um2 (36,697, 6,028)
     - debt-6.rst
   * - part-eco-9
     - dqs_part
     - class-7 ECO's edits alone on part-repair-10's database (110 spare gates, no cell added or moved), not routed; the net search and edits now take the mended netlist's class choice
     - 
     - 
     - 
     - 
     - equiv, rtl and frozen passed; eco-bench 7 of 12 at seed 1
     - none added
     - part-eco-9.rst
   * - bench-8
     - dqs_top
     - RTL testbench, the lock prefetch, the cancel swap, a dropped load's class loading its own choice, and the shaper from picks made with a least depth of 5; three new checks
     - 
     - 
     - 
     - 
     - 7 of 12 runs pass on each list (class7 and egress now pass, events newly fails on R5-7); lock_end 0 lost lanes, dropped_load 0, unpicked_head 256; packet mode without debt 8.000 grants per cycle; depth 5 beside busy ports 0.4210 of 0.4214
     - 
     - bench-8.rst
   * - model-4
     - port model (Murphi)
     - 1,498,142 states, no error, a dropped load's class loads in its second cycle
     - 
     - 
     - 
     - 
     - 
     - 
     - model-4.rst
   * - top-grt-2
     - dqs_top
     - global route on the partition's clock-tree estimates of part-route-9's flow, RTL of bench-8 with the shaper's levels side by side (an estimate)
     - +1.2
     - 0.00
     - +22.5 ps SS, +7.8 ps FF
     - 0
     - 
     - 24,947, die 540.9 x 125.0 um
     - top-grt-2.rst
   * - part-route-9, part-signoff-10
     - dqs_part
     - detailed route of 8daf021 (bench-8's partition RTL), sign-off of the routed database (part-signoff-10), and Vt swaps with sign-off of the repaired one (-14.3 ps on 8 endpoints, part-signoff-11)
     - -32.3
     - -5.48
     - +22.2 ps SS, +0.02 ps FF
     - 0
     - 0 (DRC and LVS passed)
     - 36,219 synthesized, 7,215 um2 at 61%, outline 122.5 x 100.4 um
     - part-route-9.rst
   * - debt-7
     - dqs_part
     - RTL testbench and detailed placement, a node in debt sits out one round and the choice never finds one (not taken: the rule forgives debt beyond one quantum and the model was changed with it)
     - -71.1
     - -12.6
     - 
     - 
     - 
     - 39,834 synthesized (36,764 on 3ec7c3e, -161.7 ps and -160.2 ns there); packet 8.000 and 8.000 grants per cycle, 11 of 12 runs on both lists against the changed model, seeds 1 to 4
     - debt-7.rst
   * - top-grt-3
     - dqs_top
     - global route on the partition's clock-tree estimates of part-route-10's flow, outline 125.496 x 102.870 um (an estimate)
     - -4.6
     - -0.005
     - +17.7 ps SS, +6.1 ps FF
     - 0
     - 
     - 25,134, die 552.96 x 127.44 um
     - top-grt-3.rst
   * - bench-9
     - dqs_top
     - RTL testbench, the lane pick that takes the ports picked two cycles before first; a new egress phase, two packet phases set up again
     - 
     - 
     - 
     - 
     - 8 of 12 runs pass on each list (events passes); an unshaped port beside shaped ports 0.5000 (0.3333 and 0.4520 before); unpicked_head 256 lost lanes in 256 rounds, dropped_load 0 in 124
     - 
     - bench-9.rst
   * - r5-7-1
     - dqs_part
     - RTL testbench and detailed placement, the choice takes a head's new group before its load (not taken: its area would take the outline over 13,000 um2)
     - -73.0
     - -33.1
     - 
     - 
     - 
     - 39,441 synthesized (36,764 on 3ec7c3e); unpicked_head 0 lost lanes in 256 rounds against 256; 8 of 12 runs on both lists, seeds 1 to 4
     - r5-7-1.rst
   * - r5-7-2
     - dqs_part
     - RTL testbench, port model, detailed placement (in the WNS and TNS columns) and the clock tree's repair (+9.5 ps, against +6.7 ps at ca35d46); the choice takes a head's new group before its load, ported from r5-7-1 with less logic (taken: f765692, 51f1a31)
     - -54.8
     - -13.3
     - 
     - 
     - 
     - 39,603 synthesized, 4,905.6 um2 of cells (39,374 and 4,903.1 um2 at ca35d46, -29.9 ps and -2.26 ns there), outline unchanged at 125.5 x 102.9 um; unpicked_head 0 lost lanes in 256 rounds against 256; 8 of 12 runs on both lists, seeds 1 to 4
     - r5-7-2.rst
   * - part-route-10, part-signoff-13
     - dqs_part
     - detailed route of 99f150a (lane pick, registered class reset, S1 swap select, queue debt by profile), repair stage with edits and a load split (part-repair-13), sign-off of the repaired database with --record (OPEN on the debt rows alone, 24 checks passed)
     - +1.08
     - 0.00
     - +24.1 ps SS, +1.26 ps FF
     - 0
     - 0 (DRC and LVS passed)
     - 39,366 synthesized, 45,741 placed, 5,925 um2 cells at 60.6%, outline 125.5 x 102.9 um
     - part-route-10.rst
   * - part-eco-10
     - dqs_part
     - the class-7 ECO's edits alone on part-route-10's repaired partition, with equiv, rtl and frozen
     - 
     - 
     - 
     - 
     - 
     - 100 spare gates used; equiv, rtl and frozen passed
     - part-eco-10.rst
   * - top-route-16, top-signoff-12
     - dqs_top
     - the top on part-route-10's views, routed, and its sign-off before the top's repair stage
     - -55.7
     - -0.074
     - -2.1 ps SS, -18.4 ps FF
     - 0
     - 2 routing markers
     - 25,129 standard cells, die 552.96 x 127.44 um
     - top-route-16.rst
   * - top-grt-4
     - dqs_top
     - global route on the partition's clock-tree estimates, north strip 17 um (an estimate)
     - +2.1
     - 0
     - +24.9 ps SS, +8.8 ps FF
     - 0
     - 
     - 25,299 standard cells, die 552.96 x 126.36 um (69,872 um2)
     - top-grt-4.rst
   * - top-route-17
     - dqs_top
     - detailed route on the rebuilt part-route-10's views, north strip 17 um, stopped by the kernel in its first clean round (46.8 GB)
     - -0.9 at global route
     - 
     - +11.4 ps SS, +7.4 ps FF at global route
     - 0
     - 61 markers after pass 3 (25 with the 18 um strip)
     - 25,701 standard cells, die 552.96 x 126.36 um
     - top-route-17.rst
   * - part-eco-11
     - dqs_part
     - class-7 ECO on the rebuilt part-route-10, stopped twice beside the top's route, then routed alone
     - +1.48 (sign-off)
     - 0
     - +0.60 ps FF (sign-off)
     - 
     - 0 router markers, route check clean
     - 100 spare gates, 22 Vt swaps
     - part-eco-11.rst
   * - part-route-11
     - dqs_part
     - the partition of the new-group change, routed in a rebuild; its repair stage changes nothing
     - +6.6 (final report)
     - 0
     - +16.4 ps SS, +7.0 ps FF (final report)
     - 0
     - 0 after pass 6
     - 40,045 synthesized cells, 125.712 x 103.140 um
     - part-route-11.rst
   * - part-signoff-15
     - dqs_part
     - sign-off of part-route-11's repair variant, in make-signoff-1 and again with ``--record``: SIGNOFF OPEN, 25 and 24 passed, open only on the debt cause's rows
     - +6.60
     - 0
     - +16.4 ps SS, +6.97 ps FF
     - 
     - 0 (routing, DRC and LVS pass)
     - 36,339 cells without buffers and ties, IR drop 0.958%
     - part-route-11.rst
   * - top-route-18
     - dqs_top
     - detailed route on part-route-11's views, die 552.96 x 125.55 um; the clean stage's first round ended at 66 violations and aborted on a corrupted heap
     - +2.8 at global route
     - 0 at global route
     - +20.4 ps SS, +9.9 ps FF at global route
     - 0
     - 57 markers after pass 3
     - 24,584 standard cells, die 552.96 x 125.55 um
     - top-route-18.rst
   * - make-signoff-1
     - both
     - make signoff at 03a2ee7 through the partition's repair (no change), views and sign-off, then the top's route (top-route-18)
     - 
     - 
     - 
     - 
     - 
     - 
     - make-signoff-1.rst
   * - top-route-19
     - dqs_top
     - detailed route on part-route-11's views with an 18.9 um north strip, die 552.96 x 126.36 um; clean rounds to 2 markers without an abort
     - +1.2 at global route
     - 0 at global route
     - +21.9 ps SS, +10.0 ps FF at global route
     - 0
     - 40 markers after pass 3, 2 after the clean rounds
     - 24,812 standard cells
     - top-route-19.rst
   * - top-signoff-13
     - dqs_top
     - sign-off of top-route-19 after its repair stage with margins of 5 and 10 ps: SIGNOFF FAIL on routing, DRC, LVS and slack
     - -0.23
     - -0.0002
     - -2.72 ps FF
     - 
     - 2 routing markers, 1 DRC marker, 1 short
     - IR drop 3.44%
     - top-route-19.rst
   * - top-signoff-14
     - dqs_top
     - sign-off of top-route-19 after its repair stage with margins of 10 and 16 ps: SIGNOFF FAIL on one slew pin, open on the listed rows
     - +2.1
     - 0
     - +27.8 ps SS, +1.65 ps FF
     - 
     - 2 routing markers, 1 DRC marker, 1 short (listed)
     - 25,649 placed cells, IR drop 3.44%
     - top-route-19.rst
   * - flat-timing-9
     - both
     - flat timing of part-signoff-15 and top-signoff-14
     - +2.1
     - 0
     - +21.3 ps SS, +1.7 ps FF
     - 
     - 
     - 
     - top-route-19.rst
   * - part-eco-12
     - dqs_part
     - class-7 ECO on part-route-11's repair variant, and its sign-off: SIGNOFF OPEN, 25 passed, open only on the debt cause's rows
     - +5.58
     - 0
     - +6.97 ps FF
     - 
     - 0 (routing, DRC and LVS pass)
     - 102 spare gates, IR drop 0.96%
     - part-eco-12.rst
   * - top-eco-6
     - dqs_top
     - top-signoff-14's top reassembled with part-eco-12's partition, and its sign-off: SIGNOFF OPEN, 20 passed, open on the listed rows
     - +2.1
     - 0
     - +27.8 ps SS, +1.65 ps FF
     - 
     - 2 routing markers, 1 DRC marker, 1 short (listed)
     - 
     - make-signoff-2.rst
   * - flat-timing-eco-6
     - both
     - flat timing of part-eco-12 and top-eco-6
     - +2.1
     - 0
     - +21.5 ps SS, +1.7 ps FF
     - 
     - 
     - 
     - make-signoff-2.rst
   * - make-signoff-2
     - both
     - the steps of make signoff after the partition, by hand, from 041af5d to 2c0b816
     - 
     - 
     - 
     - 
     - 
     - 
     - make-signoff-2.rst

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - after synthesis
     - after placement (no taps)
     - flops
     - run
   * - dqs_part, ``WB_DIST`` = 6
     - 28,000 (mapped by Yosys alone, before the flow)
     - 
     - 6,763
     - part-place.rst
   * - dqs_part, ``WB_DIST`` = 4
     - 37,521
     - 36,615
     - 6,027
     - part-place-3
   * - dqs_top, own cells
     - 16,385
     - 17,560
     - 2,353
     - top-place-2

The specification planned 24,000 cells for the partition and 13,000 for the top. The flow's synthesis maps without ABC, to simple gates, which is most of the difference. ``WB_DIST`` = 4 gives the partition's count nearest the plan in the allowed range of 4 to 8.
