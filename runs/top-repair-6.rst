Top repair 6: slow drivers sized up and far clock sinks on their own leaf buffers
================================================================================

top-signoff-6 left 54 pins over the slew limit at SS and 8 clock pins over 60 ps at TT on the repaired top. The repair stage's own report showed why the slew stayed: ``repair_design`` found 206 violations, but after it 62 pins were still over the limit in the stage's own estimate, and sign-off found 54 of them. They were outputs of INVx2 and BUFx2 in u_qs_in and u_regs that drive about 130 um of north-strip wire to the pins of two partitions, for example::

   u_regs/_2508_/Y   INVx2_ASAP7_75t_R  cfg_wdata[10]  to u_part0 at (77, 106) and u_part1 at (210, 106)
   u_qs_in/_0940_/Y  INVx2_ASAP7_75t_R  evt_field[90]  to u_part2 at (328, 106) and u_part3 at (461, 106)

The resizer left these cells as they were in both repair stages. A sign-off extraction of the routed top before the repair (``signoff run --only timing -D top_variant=base``, folder build/signoff/top_base) gave the same 204 pins and 504 ps as the flow's own extraction, so the flow's extraction is not the cause.

We added two steps to the top's repair stage (flow/repair/dqs_top.tcl):

- slow drivers: each driver of a pin that is still over the limit after ``repair_design`` is sized up to the next drive strength of its kind, judged on its extracted net, until it meets the limit with the 5% margin;
- far clock sinks: each register clock pin over 57 ps at TT gets a leaf buffer of its own beside it, fed from the branch that feeds its old leaf buffer, so that it keeps that leaf's depth in the tree.

``make top-repair THREADS=6`` then ran on the same routed top as top-repair-5 (36 min, on commit 827fec3 with the two steps not yet committed; they were committed with these records). It sized up all 62 slow drivers by one step (INVx2 to INVx3, BUFx2 to BUFx3), 351 ps to 238 ps for the worst, and added three leaf buffers: 5 pins of clknet_leaf_39_clk_regs (47 um from their leaf buffer), u_fifo2's read clock pin, and the two capture-clock registers of u_regs (124 um). The route took 17 markers to none in three rounds, and the route check found none of 33 markers again.

.. code-block:: text

   changes: 251 cells added, 104 resized, 0 removed, 0 moved, 492 nets with other pins, 689 touched nets
   edited max slew: 0 pins over the limit, worst 319.5 ps against 320.0 ps
   edited typical clock pin slew: worst 56.9 ps at u_reset_sync/first_stage$_DFF_P_/CLK, 0 pins over 60 ps
   edited fast hold: worst 10.0 ps, total 0.0 ps

Sign-off on this layout (top-signoff-7, the whole run without ``--record``, 24 min at -j 6):

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_regs/_1758_/Y 0.3501 ns (at most 0.32), u_qs_in/_1211_/Y 0.3354 ns (at most 0.32)
   fail hold/func/FF: -0.005785 ns (at least 0), u_qs_in/g_half[1].g_lane[7].relay_data[9]$_DFF_P_/QN to g_shaper[9].u_shaper/tokens[18]$_SDFF_PP0_/SI; 6 of 5930 endpoints miss
   fail pending/slew/*: nothing fails under the pending row dqs_top*:clocks:slew/*: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-6 (top-repair-5)
     - top-signoff-7 (top-repair-6)
   * - pins over the slew limit at SS
     - 54, worst 352.0 ps
     - 7, worst 350.1 ps
   * - clock pins over 60 ps at TT
     - 8, worst 94.2 ps
     - 0
   * - setup at SS
     - +16.8 ps
     - +31.7 ps
   * - hold at FF
     - +6.1 ps
     - -5.8 ps, 6 endpoints
   * - router markers
     - 18
     - 18
   * - DRC
     - passed
     - passed

The clock pin slew passes. The hold misses are new, and all six end at g_shaper[9]'s token registers, whose leaf hangs from clkbuf_3_4_1_clk_regs. That branch also feeds leaf 39, and the new leaf buffer for leaf 39's five pins put a BUFx12 and 47 um of wire on it, so the branch's other leaves now arrive later (the path's capture clock passes leaf_delay_1544040 in 59.5 ps). The stage's own estimate, with the new clock wire taken on M5 from placement, still read +10.0 ps. Near sinks should therefore keep their leaf and take a stronger leaf buffer instead, and only far sinks should get a buffer of their own (top-repair-7).

None of the 7 slew pins left was on the stage's list: the stage read them under the limit on the flow's extraction, where sign-off reads them over. Four were over in top-signoff-6 already (u_regs/_1758_/Y went from 325.8 ps to 350.1 ps, u_qs_in/_0668_, _1035_ and _0811_ stayed within 3 ps), and three are new (u_qs_in/_1211_/Y, place2606/A and place3164/A). The gap between the two extractions on these few nets was not measured.
