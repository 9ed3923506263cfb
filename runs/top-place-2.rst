Top placement 2: after the RTL fixes, with the top's scan chains
================================================================

The top was placed again (``make top-abstract top-place``, 4 threads) on the RTL with the fixes of top-place-1 and on the views of the partition from part-place-3. The top's own flops were swapped to scan flops and stitched by location into four chains: 754, 755 and 755 flops on ``clk`` and 89 on ``aclk``, with each synchronizer's two stages kept together so that no chain ends on a first stage.

The flow's checks passed on the floorplan and on the placed database, and the constraints are clean in both modes. After placement, with ideal clocks, the worst setup slack at SS is positive::

    +42.2 ps   scan_en to the SE pins of the FIFO 3 relay, egress pause and shapers
    +100.5 ps  shaper tokens to scan_out[1]
    +103 ps    FIFO relay_word to shaper tokens
    +126 ps    u_fifo0 read_pending to count and the macro's read enable

``scan_en`` reaches about 2,430 SE pins across the die through a buffer chain of up to eight stages, which is what the first path shows. Hold at FF is -10.9 ps before the clock tree and any hold repair. The relay nets of the status bus have 39 slew violations (up to 359 ps against 320 ps), because each half's relay serves two partitions whose pins are 137 um apart. These are left to the repair of the later stages.

A try with placement regions for the FIFO control failed in the global placer (GPL-0302, GPL-0304), which counts the fixed partitions against each small region. It was taken out.

.. list-table::
   :header-rows: 1

   * - 
     - top-place-1
     - top-place-2
   * - die
     - 563.5 x 125.3 um
     - 544.5 x 121.5 um
   * - standard cells
     - 17,888
     - 17,560 (2,353 flops, 74 clock gates)
   * - worst setup at SS
     - -331.7 ps
     - +42.2 ps
   * - TNS
     - -5.89 ns
     - 0

``signoff run --early`` passed lock, placement (taps), constrained, exceptions and sdc on the placed database and on the synthesized netlist. The picture (runs/dqs_top_placed.png) is drawn by ``make top-place``.
