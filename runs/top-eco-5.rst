Top ECO 5: the reassembled top read again with the ECO'd partition's abstract
============================================================================

Until top-eco-4, ``make top-eco`` copied the signed top's database into the variant ``eco`` and merged only the GDS again. The sign-off command then refused the frozen item, since its start and its final layout were one file (``frozen.start is the final layout itself``), and the item stood in signoff/pending. A copy also proves nothing about the reassembly itself, because the ECO'd partition's abstract never entered the top's database.

``make top-eco`` now reads the signed top's DEF in a new OpenROAD session, with the ECO'd partition's LEF in place of the view that the top was built on, and writes the variant's own database (flow/eco/top_reassemble.tcl). The netlist, constraints and parasitics are still copied, and the GDS is merged with the ECO'd partition's layout as before. A first run of the frozen check on this database stopped on the configuration: its layer list named ``via``, which the command does not know (it lists V0 to V9 and Pad). The list now names M1 to M9 and V1 to V8.

What was run, on commit 5906dea in the main build: ``make top-eco THREADS=4`` (16 s) on top-route-14 and part-eco-8's layout and views, ``signoff run signoff/dqs_top_eco.toml -j 6 --record`` (top-eco-5, 26 min), and ``make -j4 flat-timing-eco FLAT_THREADS=1`` (flat-timing-eco-5). The frozen row was taken out of signoff/pending before the run, after a run of the frozen check alone had passed.

.. code-block:: text

   [INFO ODB-0130]     Created 699 pins.
   [INFO ODB-0131]     Created 79958 components and 233798 component-terminals.
   [INFO ODB-0132]     Created 2 special nets and 159916 connections.
   [INFO ODB-0133]     Created 23697 nets and 73781 connections.
   PASS  frozen       25 of 25 items passed, 103 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1559 s
   SIGNOFF OPEN dqs_top_eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, lvs, clocks, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-4 (part-eco-7, copied database)
     - top-eco-5 (part-eco-8, database read again)
   * - frozen
     - error, pending row
     - passed, 25 items
   * - setup at SS, hold at FF
     - +0.2 ps, +5.3 ps
     - +0.2 ps, +5.3 ps
   * - routing, placement, grid, DRC
     - passed
     - passed
   * - IR drop (VDD, VSS)
     - 2.60%, 2.44%
     - 2.60%, 2.44%
   * - power
     - 
     - 250.1 mW
   * - clock pin slew at TT
     - 13 pins, 80.2 ps
     - 13 pins, 80.2 ps
   * - workload with the override
     - 6.783 G cells/s
     - 6.783 G cells/s

Flat timing after the ECO (flat-timing-eco-5, 3.7 min with four sessions side by side) passes in both modes with the figures of flat-timing-eco-4:

.. code-block:: text

   flat_timing func SS: setup 0.2 ps, hold 13.0 ps, port skew clk 24.9 ps, port skew aclk 3.7 ps, 202 s PASS
   flat_timing func FF: setup 261.7 ps, hold 2.4 ps, port skew clk 18.2 ps, port skew aclk 1.9 ps, 204 s PASS
   skew across u_part3's boundary: 31.0 ps, partition minus top
   slew inside the partitions: 0 pins over the limit

The run ends OPEN on the rows of the debt cause (bench, coverage, mutants, gatesim, levels), IR drop, clock pin slew, the wells item and the throughput goal with the override on. Every other check passes, the frozen item included.

Wells item again
----------------

The wells row is a ``tool:`` row, and it was tried again. The lvs group alone on top-route-14 (``signoff run signoff/dqs_top.toml --only lvs``, top-lvs-1, 275 s) again reports 1,936 n-well pieces of the partitions with no tap, the figure of every run since top-signoff-2. ``make wells TOP_VARIANT=repair PART_VARIANT=eco`` (wells-1) stands in and finds none untapped:

.. code-block:: text

   WELLS PASS dqs_top: 0 of 1976 n-well pieces untapped, 10102 tap instances (TAPCELL*), layer 1/0
   WELLS PASS dqs_part: 0 of 484 n-well pieces untapped, 2268 tap instances (TAPCELL*), layer 1/0

Targets
-------

``make targets`` ran on the repaired layouts (``PART_VARIANT=repair TOP_VARIANT=repair``) and on those after the ECO (``eco``). All four targets pass on both:

.. code-block:: text

   PASS slvt_part    21.4% (9208 of 43039)      limit 35%    .../dqs_part/repair/6_final.odb
   PASS slvt_part    21.7% (9348 of 43040)      limit 35%    .../dqs_part/eco/6_final.odb
   PASS slvt_top     0.0% (0 of 22770)          limit 35%    .../dqs_top/eco/6_final.odb
   PASS channels     11.880 11.880 11.880       limit 12 um  .../dqs_top/eco/6_final.odb

``make scan-shift-part scan-shift-top PART_VARIANT=eco TOP_VARIANT=repair`` (9 min) traced and shifted every chain of part-eco-8 and of top-route-14 with four copies of it: 8 chains of 624 or 625 flops in the partition, and at the top its own chains of 756, 756, 756 and 89 flops beside the partitions' 32.

.. code-block:: text

   SCAN SHIFT PASS dqs_part: 8 chains, 689 cycles, 53 s
   SCAN SHIFT PASS dqs_top: 36 chains, 820 cycles, 463 s

Hand-off views
--------------

The top's views had not been written on top-route-14. ``make -o top-final top-views THREADS=2`` (2 min; ``-o`` keeps make from rebuilding the top, whose results were copied from the clone they were built in and are older than the checkout's settings) wrote the netlist, LEF, GDS, SPEF and Liberty at SS, TT and FF, and the SDC of both modes, then ``make -o top-views -o top-final top-eco-views`` and ``make part-handoff PART_VARIANT=eco`` wrote the views after the ECO from part-eco-8. The partition's views before the ECO are those of part-repair-9, unchanged.
