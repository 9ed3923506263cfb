Integration notes
=================

``dqs_top`` is delivered as a hard block for the traffic-manager pipe. These notes give what the chip needs around it. Ports, protocols and registers are in the interface specification, and the figures named here come from the runs recorded in runs/.

Placement in the pipe
---------------------

The block is long and narrow, with the QM to the north and the egress pipe to the south. The outline follows the partition's synthesized size: four partitions of 125.712 x 103.140 um in one row with 11.664 um channels, a north strip of 18.9 um and a south strip of 4.32 um, and an east margin as wide as a channel for the last command FIFO, for a die of 552.96 x 126.36 um (top-route-19).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - placement
   * - ``qs_*``, ``dq_*``, ``clk``
     - north
     - centered, status lanes west of the middle and command lanes east of it, each lane's bits together
   * - ``eg_*``
     - south
     - in port order, each port's bits under its partition
   * - ``axi_*``, ``aclk``, ``arst_n``
     - west
     - 
   * - ``scan_*``, ``scan_en``, ``rst_n``
     - north
     - a partition's chains above that partition

Pins are on M4 to M7. The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh, so it takes every metal layer of the kit and the chip routes nothing across it.

Clocks and resets
-----------------

``clk`` and ``aclk`` must come from one source, with ``aclk`` divided by two and its rising edges aligned with ``clk`` at the pins. The block times every path between them as synchronous, with no exception. Both are 100 MHz in scan shift.

``rst_n`` and ``arst_n`` may fall at any time and must stay low for at least three cycles of their own clock. Each is synchronized for assertion and release inside the block, so a reset acts two cycles after its pin falls. The timing of the asynchronous pins is bounded by a maximum delay in the constraints.

Timing budgets
--------------

The port budgets are the specification's, measured from the mean clock arrival at the block's port registers: 590 ps for the QM links, 470 ps for egress and 1.06 ns for AXI4-Lite (against ``aclk``). Each port register is a flop next to its pin, with no logic in between, so the chip has the rest of the cycle for its side.

The partition is hardened once and placed four times. Its own budgets (600 ps for inputs and for outputs, against the partition's mean clock arrival) come from the top's relay registers in the north strip, as the specification derives. The partition's Liberty views are written one corner per session, from constraints without a driving cell, and they are estimates until the partition is routed. The views carry no transition limit on the partition's pins, and the partition is signed off with a BUFx2 driving each input, so the top's constraints set the cells' 320 ps limit on the whole design, which holds the wires to the partitions' pins to it. Flat timing also checks the slew at the cells behind those pins.

Power
-----

The top's grid uses M7 straps and an M8/M9 mesh. It reaches the partitions' M6 supply pins through M7 straps, and the command FIFO macros through their own macro grids. The chip feeds VDD and VSS through bumps, each rail's bumps 50 um apart in both directions and the VSS columns halfway between the VDD columns. Each bump is taken as a 16 um square pad over the M9 straps of its rail (``power.sources`` of the top's sign-off configuration lists the points where the pads meet the straps). The package's bump map must give at least this pad size and pitch over the block, or the top's IR drop must be analysed again. The IR-drop budget is 2.0% for the top grid and 1.0% inside a partition, with each SRAM taken at 1.0 mW, an estimate, since the macros have no power view.

Test
----

The block has 36 scan chains of at most 800 flops, through ``scan_in`` and ``scan_out``: four in the top (three on ``clk`` and one on ``aclk``), and chains 4 + 8j to 11 + 8j in partition j. ``scan_en`` high selects shift on every chain and opens every clock gate. Chains are built from ASAP7 scan flops that have only an inverting output, so a chain inverts its data at each flop.

Spare cells
-----------

Each partition carries 432 spare cells for the class-7 ECO, a group of 108 beside the class choice of each of its four ports: 78 gates, 8 flops and 22 tie cells. The specification lists them (Floorplan, Spare cells). Their inputs are tied low and their outputs are open, so they add no logic at the pins and no path to time. The spare flops are clocked by ``clk`` and are on no scan chain, so the chains and their lengths are as above. The class-7 ECO (``make part-eco``) rewires 24 to 31 spare gates of each port, swapped to SLVT in place, and adds, moves or removes no cell, so the partition's outline, pins, abstract and scan chains stay those of the frozen layout.

Hand-off views
--------------

``make views`` writes the views of both levels, before and after the class-7 ECO. The chip uses them as follows.

.. list-table::
   :header-rows: 1

   * - view
     - folder
     - use
   * - GDS
     - ``build/dqs_top/views``, ``build/dqs_top/views_eco``
     - stream-in for the chip's DRC and LVS, with the partition merged into the top
   * - LEF abstract
     - ``build/dqs_top/views``
     - floorplan and routing of the chip: size, pins on M4 to M7 and obstructions on every layer
   * - Liberty at SS, TT and FF
     - ``build/dqs_top/views``
     - chip timing at the block's boundary, one file a corner, written without a driving cell
   * - netlist and SPEF
     - ``build/dqs_top/views``
     - flat timing of the chip, with the partition's netlist and SPEF below
   * - SDC, ``func`` and ``shift``
     - ``build/dqs_top/views``
     - the block's own constraints with the budgets resolved against its clock arrival

The partition's views are in ``build/dqs_part/views`` (as signed off) and ``build/dqs_part/views_eco`` (after the ECO): LEF, Liberty at each corner, netlist, SPEF, SDC of each mode and GDS. The chip needs them only for flat timing, since the top's GDS already holds four copies of the partition. The partition's port budgets are those of the timing budgets above. ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

The ECO leaves the partition's LEF as it was, so the chip's floorplan does not change (``make part-eco-lef`` compares the two line by line). The top after the ECO has the same netlist, SPEF, LEF and SDC as before it, and only its GDS and the partition's timing views change.
