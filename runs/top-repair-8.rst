Top repair 8: slow drivers sized up, far capture-clock registers on their own leaf
==================================================================================

top-repair-8 is the top's repair stage as it now stands (flow/repair/dqs_top.tcl). Against top-repair-5 it adds the two steps of top-repair-6 with one change: only clock sinks more than 60 um from their leaf buffer get a leaf buffer of their own, fed from the branch of the old one, and nearer groups keep their leaf as it is (top-repair-6 and top-repair-7 give the reasons). ``make top-repair THREADS=6`` ran on the same routed top (36 min, on commit 827fec3 with the stage's changes not yet committed; they were committed with this record) and routed clean against it in three rounds, with none of 23 markers found again by the route check::

   Far clock sink: 5 pins of clknet_leaf_39_clk_regs are 47 um from their leaf buffer and keep it
   Far clock sink: 1 pins of clknet_macro_u_fifo2_u_ram_u_macro are 32 um from their leaf buffer and keep it
   Far clock sink: 2 pins of clknet_2_2__leaf_u_regs\/capture_clk on clkbuf_far_1 at (31.2, 114.2), 124 um from the old leaf buffer
   slow drivers: 62 of 62 sized up, 62 pins were over
   changes: 259 cells added, 104 resized, 0 removed, 0 moved, 505 nets with other pins, 701 touched nets, 442 wires removed

The whole sign-off run followed (top-signoff-9, ``--record``), then make top-eco with the ECO'd partition of part-eco-5 and its sign-off run (top-eco-3, ``--record``), and flat timing on both (flat-timing-6, flat-timing-eco-3).

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-6 (top-repair-5)
     - top-signoff-9 (top-repair-8)
   * - pins over the slew limit at SS
     - 54, worst 352.0 ps
     - 7, worst 334.3 ps
   * - clock pins over 60 ps at TT
     - 8, worst 94.2 ps
     - 6, worst 72.9 ps
   * - setup and hold
     - met, +16.8 ps SS, +6.1 ps hold FF
     - met, +16.0 ps SS, +6.4 ps hold FF
   * - router markers, DRC
     - 18, passed
     - 18, passed
   * - IR drop, VDD and VSS
     - 2.66%, 2.48%
     - 2.66%, 2.48%
   * - flat timing, functional SS setup and hold, FF hold
     - +13.2, +12.8, +4.6 ps (flat-timing-5)
     - +13.2, +11.5, +4.6 ps (flat-timing-6)
   * - flat timing after the ECO
     - +6.8, +12.8, +4.8 ps (flat-timing-eco-2)
     - +6.8, +11.5, +4.8 ps (flat-timing-eco-3)

The seven slew pins left were not on the stage's list: their drivers read under the limit on the flow's extraction, where sign-off reads them over. The capture-clock registers now pass. Of the six clock pins over the limit, the worst, u_egress/credit[75] at 72.9 ps, is on clknet_leaf_39_clk_regs, which the stage left as it was and on which its own estimate read 61.9 ps. The other five pins were not listed, and why sign-off reads that leaf 11 ps slower than the stage was not traced.
