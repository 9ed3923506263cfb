Top route 16: the top on part-route-10's views
==============================================

The top was built from synthesis on the views of part-route-10's routed partition as the route left it (``make part-views PART_VARIANT=base PART_CORES=4``, then ``make top-cts THREADS=4`` and ``make top-final THREADS=6``, in the main build, from 8f94d00 on, whose top files did not change while it ran). The top's RTL is that of top-grt-2 and top-grt-3. The die is 552.96 x 127.44 um, since the partition grew to 125.496 x 102.870 um.

.. list-table::
   :header-rows: 1

   * - stage (flow's own figures, SS unless named)
     - top-grt-3 (clock-tree estimates)
     - top-route-16 (routed views)
   * - clock tree, after its repair
     - +3.9 ps
     - +4.5 ps, hold +12.5 ps
   * - global route
     - -4.6 ps, no overflow
     - +0.4 ps, hold +7.2 ps SS and +4.2 ps FF, no overflow, no limit violation
   * - detailed route (passes 0 to 3)
     - 
     - 9,102, 1,451, 901 and 25 violations
   * - clean rounds
     - 
     - 18 nets named by the 25 markers, then rounds down to 1 violation, which the stage keeps (FLW-0982)
   * - final report
     - 
     - setup -55.7 ps (total -75.3 ps), hold -2.1 ps SS and -18.4 ps FF (total -339 ps at FF), 14 slew, capacitance or fanout violations

The worst setup path runs inside the register block, from ``u_regs/captured_address[2]`` to ``u_regs/response_data[7]``, and the next from the write pointer of command FIFO 1 into its macro (-19.7 ps). The final report's misses are what the top's repair stage (``make top-repair``, an ECO with the unchanged cells locked) is for. It took 26 min in top-route-14 and was not run here.

Sign-off of the routed top
--------------------------

The routed top was signed off as the route left it, on the repaired partition's views (``signoff run signoff/dqs_top.toml -j 13 -D part_variant=repair -D top_variant=base`` with ``part_lef`` and the three Liberty views of build/dqs_part/views_repair, top-signoff-12). A first start failed the rebuilt check, since signoff/dqs_top.power.toml held the feed points of the former die, and the file now holds those that flow/top/feed_points.tcl wrote for this one.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, placement, size, structure, grid, equiv, rtl, macros, crossings, parasitics, corners, exceptions, constrained, sdc, power
     - pass
   * - slack
     - fail: setup -55.7 ps on 5 of 6,028 endpoints (``u_regs/captured_address[2]`` to ``u_regs/response_data[7]``); hold -2.1 ps at SS on 4 endpoints, -18.4 ps at FF on 79 (``u_fifo1/write_pointer[2]`` into its macro's write address)
   * - electrical
     - fail: 14 pins over the slew limit at SS, worst 355.9 ps on ``u_qs_in``'s relay data
   * - clocks
     - open: clock pin slew 95.1 ps at TT on 14 of 2,405 pins against 60 ps (the listed miss)
   * - routing
     - fail: one corner-spacing marker on M6 in ``u_fifo0`` and one metal-spacing marker on M2 beside ``u_fifo2``, which the clean rounds left
   * - ir
     - open: 2.50% on VDD and 2.33% on VSS against 2.0% (the listed miss)
   * - lvs
     - open on the wells row, the listed ``tool:`` row; the other six items pass
   * - bench, coverage, mutants, gatesim
     - open on the rows of the debt cause

DRC passed (904 s). The run ended ``SIGNOFF FAIL dqs_top (not signed off): 18 passed; failed: routing, slack, electrical, goals, record; open: bench, coverage, mutants, gatesim, ir, lvs, clocks, levels``. The goals check failed on the die area, 70,469 um2 against the specification's goal of at most 70,000 um2: the partition's outline grew by 3.0 um in width and 2.4 um in height with the queue debt test of 99f150a, and the top's die follows it. The record check failed because runs/signoff.csv holds top-signoff-11's figures, and this run was not made with ``--record``. The levels check stays open with the partition's own OPEN verdict.

Not run: ``make top-repair``, the top's hand-off views, ``make targets``, ``make scan-shift-top``, ``make wells``, flat timing, and the reassembled top after the class-7 ECO.
