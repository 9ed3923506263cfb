Top route 11: the top on the new grid and the rebuilt partition
================================================================

The top was built from synthesis to the fourth detailed-route pass on the new feed rows and the 0.54 um partition grid halo of top-place-3, on the views of part-route-5 (``make top-route TOP_ROUTE_END_ITER=3 THREADS=6``, commit 3e31eb5, beside the partition's repair stage). A first build on the partition's placed views (top-route-10, same commit) had given nearly the same figures and was then replaced.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-9 (old grid)
     - top-route-10 (placed views)
     - top-route-11
   * - global route: setup at SS, hold at SS and FF
     - +0.3 ps, +12.1 ps, +9.6 ps
     - +0.6 ps, +20.6 ps, +9.6 ps
     - +1.4 ps, +14.8 ps, +8.8 ps
   * - global route: overflow, wire
     - 0, 311,667 um
     - 0, 309,883 um
     - 0, 310,702 um
   * - detailed route, passes 0 to 3
     - 8,917, 1,296, 726, 15
     - 8,778, 1,217, 725, 40
     - 8,549, 1,070, 774, 59
   * - after the route: setup at SS
     - -40.6 ps
     - -15.0 ps
     - +2.4 ps
   * - after the route: hold at SS and FF
     - -1.5 ps, -15.1 ps
     - +15.0 ps, -5.4 ps
     - -11.2 ps, -22.5 ps (-405 ps total)
   * - slew, capacitance and fanout misses
     - 189
     - 210
     - 200

The detailed route took 50 min at 6 threads and 14.2 GB.

The grid change cost the route no overflow, but pass 3 left 59 markers against 15. Of them, 11 are M6 shorts and 1 an M6 spacing marker where wires of the FIFO nets (``u_fifo1``, ``u_fifo2``, ``u_fifo3``) enter the partitions' obstruction and their M6 VDD pins, 1.2 to 1.3 um inside the east edges of ``u_part1`` (x = 257.3 um) and ``u_part2`` (x = 390.7 um). top-route-9 had 2 of them on ``u_part1``. Another 7 are M3 shorts of signal wires against rail stacks in the north strip, 3 of them on the rail at y = 111.76 um. The rest are end-of-line and spacing markers between signal nets on M2 to M4. The clean route by rounds (make top-route-clean) was not run on this layout, nor the final stage, the repair and the sign-off run, so the IR drop of the new grid is not yet measured.

The wires that enter the partitions on M6 point at the partitions' abstract: their M6 obstruction and pins reach the east edge, beside the middle channel's FIFO pins. This is not yet confirmed.
