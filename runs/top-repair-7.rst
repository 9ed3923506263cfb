Top repair 7: near clock sinks on a larger leaf buffer, taken back
==================================================================

top-repair-6 gave the five pins of clknet_leaf_39_clk_regs, 47 um from their leaf buffer, a leaf buffer of their own on the branch clkbuf_3_4_1_clk_regs, which delayed that branch's other leaves and broke hold at FF on g_shaper[9]. top-repair-7 kept the new leaf buffer only for sinks more than 60 um from their old one (the two capture-clock registers of u_regs, 124 um), and sized up the leaf buffer of nearer groups instead, from BUFx12 to BUFx16f and BUFx24 until the stage's estimate met 57 ps. The slow-driver step was unchanged.

``make top-repair THREADS=6`` on the same routed top (35 min, on commit 827fec3 with the stage's changes not yet committed) sized clkbuf_leaf_39_clk_regs and u_fifo2's read-clock leaf buffer to BUFx24, added one leaf buffer, sized up the same 62 drivers and routed clean in three rounds::

   Far clock sink: clkbuf_leaf_39_clk_regs BUFx12_ASAP7_75t_R to BUFx24_ASAP7_75t_R, 47 um from its 5 pins over, 61.9 ps to 56.0 ps
   Far clock sink: clkbuf_macro_u_fifo2_u_ram_u_macro BUFx12_ASAP7_75t_R to BUFx24_ASAP7_75t_R, 32 um from its 1 pins over, 154.1 ps to 145.5 ps
   Far clock sink: 2 pins of clknet_2_2__leaf_u_regs\/capture_clk on clkbuf_far_1 at (31.2, 114.2), 124 um from the old leaf buffer

Sign-off (top-signoff-8, started with ``--record`` and stopped before DRC, so no figure was written to runs/signoff.csv) read the larger leaf buffers worse than the stage did:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_qs_in/_1211_/Y 0.3348 ns (at most 0.32), u_regs/_1758_/Y 0.33 ns (at most 0.32)
   fail hold/func/FF: -0.002269 ns (at least 0), u_fifo2/relay_word[6]$_DFF_P_/QN to u_fifo2/u_ram/u_macro/wdata_in[6]; 1 of 5930 endpoints miss
   fail slew/func/TT: 68.149 ps (at most 60), u_egress/credit[75]$_SDFF_PN0_/CLK; 6 of 2357 pins over

Leaf 39's worst pin read 68.1 ps at sign-off where the stage's estimate read 56.0 ps, and hold missed by 2.3 ps on the write data of u_fifo2, whose clock leaf buffer the stage had sized up. The path was not traced further. Both sizings were taken back: nearer groups now keep their leaf as it is (top-repair-8).
