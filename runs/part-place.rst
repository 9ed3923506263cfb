Partition placement: flops, threshold voltages and the S2 path
==============================================================

These runs took ``dqs_part`` through synthesis, floorplan, scan insertion and placement (``make part-place``, 4 threads), at the slow corner with 5% derates, 35 ps of setup uncertainty and the macros' 10% derate.

Flops against the scan chains
-----------------------------

At ``WB_DIST`` = 6 the partition had 6,763 flops, and an earlier cut gave 6,679. Eight chains of at most 800 hold 6,400, so the floorplan check failed on chain length. Each write-back stage costs 85 flops a port, and the event buffers and class caches are the sizes that the specification sets, so we set ``WB_DIST`` to 4, the smallest value allowed. That gave 6,027 flops in chains of 753 and 754, and the smallest cell count of the allowed range.

Threshold voltages
------------------

With LVT and RVT cells the worst setup slack after placement was -288 ps. Adding SLVT took the same RTL to -116 ps. The placed partition has 19.4% SLVT cells against the limit of 35%.

The S2 path
-----------

The worst paths ran from a queue macro's read data (240 ps after the clock, with the macro's derate) through the S2 decision into the command registers, about 30 gates deep::

    Startpoint: g_port[3].u_port/u_queue_ram/u_macro
    Endpoint: u_cmd_out/cmd_qid[7]$_SDFF_PN0_
    wns max -66.18

The bypass had been reworked before (the youngest-writer selects of the older stages are settled while the macro is read, and only the newest entry is compared in S2). What remained was the debt decision, which moved the second lane's command into lane 0 and so sat in front of every lane multiplexer. The partition now leaves a cancelled lane empty, and the top's relay register moves a lone lane 1 command to lane 0, so the words at the pins are unchanged. The worst path now ends in a class register::

    Startpoint: g_port[0].u_port/u_queue_ram/u_macro
    Endpoint: g_port[0].u_port/classes[287]$_DFF_P_
    wns max -16.39

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells (no taps)
     - flops
     - WNS after global / detailed placement
     - TNS after detailed placement
   * - part-place-2
     - ``WB_DIST`` = 4, lane repacking in the partition
     - 36,833
     - 6,027
     - -66.2 / -70.4 ps
     - -13.5 ns
   * - part-place-3
     - lane repacking in the top
     - 36,615
     - 6,027
     - -14.5 / -16.4 ps
     - -1.23 ns

The placed outline is 125.5 x 102.9 um (core 123.3 x 100.7 um), at 52% starting utilization and 55% after placement. The cell count is 50% above the plan's 24,000, because synthesis without ABC maps to simple gates. ``WB_DIST`` = 4 gives the count nearest 24,000 in the allowed range.

Not checked in these runs: hold, clock tree, routing and IR drop.
