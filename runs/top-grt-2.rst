Top global route 2: the shaper's held ceiling on the top's setup paths
======================================================================

The RTL of bench-8 adds the partition's ``port_picked`` pins and changes the egress count and the shaper's clamp. Before the partition of that RTL was routed, the top was built through global routing on the partition's clock-tree views from part-route-9's flow (``make top-abstract TOP_PART_SOURCE=placed`` on its 4_cts.odb, then ``make top-grt TOP_PART_SOURCE=placed THREADS=4``, in a clone of its own). These views are estimates, so the run judges the top's own logic only.

First runs (RTL of 5b4b85c and 4e3fd91)
---------------------------------------

The first placement (5b4b85c) stopped on the top's scan chains: ``[ERROR FLW-0924] Scan chain 0 has 863 flops, more than 800.`` The shaper then kept what its clamp cut off in a 17-bit register, 272 flops over the 16 shapers, and the top's three chains on ``clk`` held 756 each before. The cut-back was rebuilt as a clamp that leaves one cell of room and is held to the exact ceiling in the next cycle, which needs no such register (808404d).

The second start (4e3fd91) reached global routing with setup at -55.3 ps and -1.81 ns at SS. Every failing endpoint was a shaper's ``tokens`` register (``g_shaper[11].u_shaper/tokens[18]`` the worst). ``port_picked`` came from the partition's pins through the held ceiling's adder and compare and a 25-bit multiplexer into the level's adder, and then through the clamp's compare. The shaper now forms the level from the tokens and the level from the held ceiling side by side, clamps each, and selects last, and the flag compares the tokens and the held ceiling with the picks in flight separately, which is the same function (36b8b80, bench figures unchanged).

Last run (RTL of 36b8b80)
-------------------------

Lines of 5_1_grt_stage.rpt:

.. code-block:: text

   Cells: 24947 standard cells, 1029 taps, 0 fillers, 8 macros, 27.9% of the rows
   slow setup: worst 1.2 ps, total 0.0 ps
   slow hold: worst 22.5 ps, total 0.0 ps
   fast setup: worst 309.0 ps, total 0.0 ps
   fast hold: worst 7.8 ps, total 0.0 ps
   Limit violations (slew, capacitance, fanout): 12

.. list-table::
   :header-rows: 1

   * - figure
     - before the change (rel7 build, part-route-8's views)
     - 4e3fd91
     - 36b8b80
   * - setup at SS after the tree's repair
     - 
     - -55.3 ps
     - +11.2 ps
   * - setup at SS after global route
     - +8.9 ps
     - -55.3 ps, -1.81 ns
     - +1.2 ps
   * - overflow
     - 0
     - 0
     - 0
   * - cells after synthesis (whole top, area)
     - 17,309 (31,188 um2)
     - 22,804 (31,712 um2)
     - 19,333 (31,415 um2)
   * - one shaper's area after synthesis
     - 75.8 um2
     - 107.1 um2
     - 89.5 um2

The outline is 540.864 x 125.010 um with partitions of 122.472 x 100.44 um and channels of 11.880 um, as before. The run was not routed in detail, and it rests on the partition's clock-tree estimates, so its figures are estimates. The top has to be built again on the routed partition's views.
