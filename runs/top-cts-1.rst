Top clock tree 1: the first tree, and a global route that overflowed
=====================================================================

The top was taken from synthesis through the clock tree on the partition's views (``make top-grt TOP_PART_SOURCE=placed THREADS=4``). The tree, the repair and the stage reports are new in this run (flow/top/cts_prepare.tcl, cts_timing.tcl and report_stage.tcl).

Three problems of the first tries were fixed before this run:

- The partition's views written from its placed database have an unbuffered clock pin of 1,140 fF. The top's tree builder chased it with 374 delay buffers, reached 3.5 ns of insertion and left setup at -1,888 ps. The views are now written from the partition's clock-tree database when there is one, whose clock pin is 10.6 fF with 192 to 277 ps of insertion at SS.
- The 39 slew violations on the status relay nets came from relay registers placed beside the pin registers at mid-north, up to 233 um from the far partition on one INVx2. flow/top/place_relays.tcl now moves each relay group over the pins of the nearer partition that it drives. A version that put them halfway between the two partitions overflowed the north strip and was taken out.
- The stack from the rails to the M7 straps had V6 cuts 34 nm apart, against 45 nm in the rules, 2,806 times. The grid now spaces them 48 nm apart (a cut pitch of 80 nm).

.. list-table::
   :header-rows: 1

   * - 
     - after placement
     - after the clock tree
   * - setup at SS, worst and total
     - +82.2 ps, 0
     - -0.5 ps, -1.3 ps
   * - hold at SS
     - 
     - -1.2 ps, -1.4 ps
   * - hold at FF
     - 
     - -66.0 ps, -2,710 ps
   * - standard cells
     - 17,826
     - 23,896 and 755 taps
   * - ``clk`` at the top's registers, SS
     - 
     - 407 to 735 ps, mean 623 ps
   * - ``clk`` at the partitions' flops against the top's mean, SS and FF
     - 
     - -151 to -19 ps, -60 to +30 ps

The hold misses at FF come from a spread of 330 ps over the top's own ``clk`` registers: the gated branches and the port registers are clocked late. Hold repair stopped at its buffer limit (RSZ-0060) until setup and hold were repaired in separate calls with the limit at 40%.

The global route did not converge and was stopped after its fifth extra iteration. About 850 GCells overflowed horizontally, almost all in the north strip, where the status, command and configuration buses, the shapers and the FIFO control share 12 um. Over the partitions 10,258 GCells overflowed vertically, each with a capacity of 0, on about 140 nets that run from the south strip to the partitions' pins on their north edge (for example a net from y = 3 um to ``u_part1/pause[23]``). GRT-0053 reported only 7 to 13% resource reduction on M3 to M7, which does not fit partitions that block M1 to M6, and the cause of the zero capacity was not found in this run.

Not run: detailed route, fill, GDS and the views of the top. Every figure here rests on the partition's views from its clock-tree database and is an estimate.
