Top route 15: clock leaves on the clock layers
=============================================

top-signoff-11 left 13 clock pins over 60 ps at TT on three leaves, worst 80.2 ps on ``clknet_leaf_14_clk_regs``. Reading the routed top showed why that leaf is slow: 119 of its 154 um of wire lie on M2, which has 46 ohm/um (0.832 ohm a square at 0.018 um), against 20 ohm/um on M4. In all, 3,622 um of the top's clock wire were on M2 and 1,265 um on M3, although the flow asks for M4 to M7 for clock nets (``MIN_CLK_ROUTING_LAYER``).

The global router's guides gave the cause. Its database after the flow's global-route stage holds 8,209 um of clock guides on M2, 164 um of them for leaf 14. A whole global route of the tree's database in a session of its own put that leaf on M4 with 16 um of M2 for pin access, and so did a whole route of the stage's own result. With the SDC loaded, as in the flow's stage and its repairs, the router keeps the clock layers only for the clock nets above the leaves (its ``isNonLeafClock`` test) and routes the leaves as signals. The repair stage's estimate took every clock wire on M5, so it never saw the slow leaves.

Change (branch ``leaf-layers``, commit 68a8663, not on main): ``make top-grt`` runs ``flow/top/route_leaves.tcl`` after the flow's stage. It reads the routed database without the SDC and routes every net again, so that each clock net keeps to the clock layers, then writes the database and guides back.

What was run: a clone of main at 5aaaacd with the change, from top-route-14's tree (the same placement and tree), ``make top-final THREADS=6`` (93 min, beside the release run), ``make top-repair THREADS=4`` (50 min) and ``signoff run signoff/dqs_top.toml --only slack,clocks,routing -j 6`` (3.4 min). The other checks were not run on this layout.

.. code-block:: text

   Clock guides on M2: 2191 um                                   (route_leaves, after the stage's 8,209)
   top-route-clean: 1 markers left, the database of 5_route_clean_drc_round4.rpt kept
   before typical clock pin slew: worst 73.2 ps at u_regs/response_data[7]$_DFF_P_/CLK, 14 pins over 60 ps
   edited typical clock pin slew: worst 73.2 ps at u_regs/response_data[7]$_DFF_P_/CLK, 13 pins over 60 ps
   PASS  slack        36 of 36 items passed, 40 s
   fail slew/func/TT: 73.058 ps (at most 60), u_regs/response_data[7]$_DFF_P_/CLK; 12 of 2357 pins over
   fail rules/Metal_Spacing/M6: 1 ... u_fifo2/u_ram/net6629 at 392.071 93.840 um
   figures: setup_slack_ns=0.004268 hold_slack_ns=0.007588

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-14
     - this run
   * - clock wire on M2, M3, M4 (routed)
     - 3,622, 1,265, 3,888 um
     - 284, 712, 7,167 um
   * - leaf 14 on M2, M4 (routed)
     - 119.3, 23.7 um
     - 0.3, 142.7 um
   * - worst pin of leaf 14 at TT, repair stage's estimate
     - 78.5 ps
     - 68.3 ps
   * - setup at SS, hold at FF before the repair (stage report)
     - -15.4 ps, -6.6 ps
     - -8.7 ps, -20.3 ps (total -240 ps)
   * - markers after the clean route
     - 0
     - 1 (M6 spacing of a u_fifo2 net against the partition's edge obstruction)
   * - sign-off: setup, worst hold
     - +0.2 ps, +5.3 ps (top-signoff-11)
     - +4.3 ps, +7.6 ps
   * - sign-off: clock pins over 60 ps at TT
     - 13, worst 80.2 ps
     - 12, worst 73.1 ps
   * - sign-off: routing
     - passed
     - 1 marker

The leaf now lies on M4 and its pins are about 10 ps faster, but M4's 20 ohm/um over 143 um still leaves them near 67 ps, and the capture-clock leaf of u_regs (73.1 ps at sign-off) is unchanged, so 12 pins stay over 60 ps. Setup and hold came out better than on top-route-14 (+4.3 ps and +7.6 ps). The leaves themselves are too long: leaf 14's buffer stands between 11 sinks up to 61 um west of it and 4 sinks 70 to 82 um east of it. The run also left one router marker that top-route-14 did not have. It was not taken onto main in this session, since the top's whole sign-off run, the reassembled top and flat timing would have had to be run again on it, and the clock pin slew row stays in signoff/pending. This is the fifth attempt. The next steps are to take the change with a fix for the marker beside u_part2's east edge, and to split such leaves by side in the repair stage's far-sink step, with the new leaves on the clock layers.
