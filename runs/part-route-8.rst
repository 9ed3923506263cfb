Part route 8: register file clocks one level above the flops
=============================================================

Part-route-7, the first layout of the mended partition, routed at -17.3 ps and its repair stage could not close it (part-repair-10). We timed part-route-7's routed database with sign-off's SS extraction to see which paths miss and what lies on the other side of them. Of the 267 endpoints below zero, 260 start at a register file's read clock and end at the class view, the class nodes and the cache group flops of their port. The paths from flops miss at 4 endpoints (worst -11.1 ps, ``queue_hits`` of port 1), and 7 end at clock gate enables from the inputs (worst -4.3 ps). The paths into the same register files keep a lot of slack:

.. list-table:: part-route-7 at SS, sign-off's extraction
   :header-rows: 1

   * - register file
     - from its read clock (ps)
     - into its inputs (ps)
     - hold into its inputs (ps)
   * - port 0 group, queue
     - +40.2, +2.5
     - +150.2, +142.2
     - +85.7, +65.3
   * - port 1 group, queue
     - +80.2, +4.9
     - +106.3, +137.1
     - +86.5, +76.8
   * - port 3 queue
     - -17.3
     - 
     - 

The worst path shows why. The read clock of port 3's queue file arrives at 327 ps, while the class view flop that takes the data is clocked at 235 ps::

    252.63 ^ clkbuf_3_5__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    320.24 ^ clkbuf_macro_g_port_3__u_port_u_queue_ram_u_macro/Y (BUFx12_ASAP7_75t_L)   2 pins, 50.5 fF
    326.98 ^ g_port[3].u_port/u_queue_ram/u_macro/rclk (fakeregfile_128x64)
    566.78 v g_port[3].u_port/u_queue_ram/u_macro/rdata_out[19]
    ...
    234.64 ^ g_port[3].u_port/class_view[410]$_DFF_P_/CLK (capture, less one period)
    -17.3 slack

The clock tree hook puts each register file on a leaf buffer of its own, fed from the branch that feeds the leaf of its nearest flop. That branch is already a level of the tree, and the buffer drives the file's two clock pins (50 fF), so the file was clocked one buffer and about 75 ps after the flops beside it rather than with them. The ungated flops of the ``clk_regs`` tree are also about 20 ps later than the gated class flops that take the read data.

Fix
---

The file's leaf buffer is now fed one level higher, from the net that feeds the branch (commit 65ceeef). Nothing else changed: same synthesis, floorplan and placement as part-route-7, and the flow was run again from the clock tree.

What was run: ``make part-grt`` and ``make part-final`` at 8 threads on a clone of 65ceeef with part-route-7's build folder, which took the flow from the clock tree (12:53 to 13:05 through the global route, 13:07 to 15:04 for the route and the final report, beside other runs). The top's own RTL does not enter the partition's stages.

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-7
     - part-route-8
   * - clock tree, before its repair
     - -101.8 ps, -126.0 ns, 2,387 endpoints
     - -64.3 ps, -52.9 ns, 2,192 endpoints
   * - clock tree, after its repair (SS)
     - -26.4 ps, -4.45 ns
     - +8.1 ps, 0
   * - hold buffers added in the tree's repair
     - 5,624
     - 4,936
   * - global route, after its repair
     - -32.6 ps, -7.95 ns, no overflow
     - -2.66 ps, -3.7 ps, no overflow
   * - detailed route
     - 18,652, 4,651, 4,240, 95, 16, 15, 15, 0 violations in 2 h 01 min
     - 18,912, 4,862, 4,364, 77, 13, 10, 10, 0 violations in 1 h 50 min
   * - final report (flow's extraction, SS)
     - -17.3 ps, -1.46 ns
     - -2.07 ps, -2.2 ps; hold +26.0 ps SS, +4.9 ps FF
   * - sign-off's extraction of the routed database
     - -17.3 ps, 267 endpoints
     - -2.07 ps, 3 endpoints; hold +4.9 ps at FF; 11 scan-enable pins of u_cfg at 325.3 ps against 320 ps at FF
   * - standard cells, utilization
     - 45,817, 61.3%
     - 45,053, 60.8%

Each register file is now clocked about 43 ps earlier: port 3's queue file at 312 ps in the global route's report against 355 ps, with its leaf buffer on ``clknet_2_2_0_clk_regs``. The worst path of the routed partition no longer starts at a register file. It runs from ``s2_valid`` of port 2 to ``class_view[31]`` (-2.07 ps), and the two other endpoints below zero are a clock gate enable of ``u_cfg`` from ``rst_n`` (-0.8 ps) and ``class_view[514]`` of port 2 (-0.1 ps).

Below 20 ps lie 194 endpoints of paths from flops and 7 from inputs, so the repair stage's former 20 ps margin would have sized a few hundred cells, as part-repair-10 did, and rerouted their nets. The stage now repairs failing paths alone, and the Vt-swap step, which changes no wire, keeps its own 5 ps margin (commit 23e235b). The same commit repairs the drivers of pins over the slew limit at any corner of sign-off's extraction first, since the scan-enable pins above were over it at FF only, where the flow's own report does not look.
