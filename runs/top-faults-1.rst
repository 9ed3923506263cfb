Top faults 1: port reservation, shaper clamp, AXI responses at a core reset, raw arst_n
======================================================================================

Directed simulations of the top found three faults outside the partitions. Each was mended in the top's RTL at commit 4388321, and each was checked before and after in a short testbench of its own outside the repository. The project's own testbench runs for them are recorded in bench-4.

What was run: Verilator testbenches of ``dqs_top`` built from the RTL before and after the change, the whole bench (``bash tests/run_bench.sh``) on seeds 1 to 4 before and after, ``verilator --lint-only -Wall``, ``make xprop``, a Yosys count of the top's own cells, and the top's flow to placement on the partition's placed views (``make part-place``, ``make top-abstract top-synth top-place TOP_PART_SOURCE=placed``, 4 threads, in a clone of 4388321).

Egress places and shaper tokens
-------------------------------

``dqs_egress`` set ``port_ok`` only while a port's credit counter exceeded 3, and ``dqs_shaper`` raised ``token_ok`` only with four whole tokens, a fixed reservation for the ``INFLIGHT`` = 3 picks that may be under way. A port whose egress buffer has 1 to 3 places was never served. A bucket of depth 4 (``SHAPE_BURST`` 0 to 4) had to be full before a pick, and it stayed clamped at the depth until the pick was charged, so the tokens of those cycles were dropped.

The top now counts the picks that may still be in flight: the pick whose ``take`` is high in this cycle, at most one in the two cycles before (if ``port_ok`` was high for it) and at most one in this and the next cycle. ``port_ok`` needs credit above that count, and whole tokens above it. The bucket's clamp stands above the depth by the picks made and not yet charged (0 to 2). An exact count of the possible picks gave the same figures at every rate and depth tried and cost about 130 cells more, so the pair bound was kept.

.. list-table:: Cells per cycle of a backlogged port, ``SHAPE_RATE`` = 25571 (0.3902), 4,000 cycles after 1,000
   :header-rows: 1

   * - ``SHAPE_BURST``
     - 0
     - 2
     - 4
     - 5
     - 6
     - 8
     - 32
   * - before
     - 0.2308
     - 0.2310
     - 0.2300
     - 0.3800
     - 0.3900
     - 0.3907
     - 0.3902
   * - after
     - 0.3902
     - 0.3905
     - 0.3902
     - 0.3902
     - 0.3902
     - 0.3902
     - 0.3902

With 1, 2 and 3 egress places and one one-cell packet in queue 0x11 of each port, no command left in 3,000 cycles before the change, and each port sent its cell after it. With every place returned 10 cycles after its command, a backlogged port got 0.0556, 0.111 and 0.167 cells per cycle with 1, 2 and 3 places, one cell per place and round trip, and never used more places than it had. A port that held ``port_ok`` without being picked can start a burst up to 2 cells above its depth at the pick. At the pins, an ideal bucket of the same rate and depth never went below zero.

AXI responses at a core reset
-----------------------------

``dqs_axi`` judged a transfer abandoned only from its ``aclk`` copy of the core's ready state, ``core_ready_held``. ``core_ready`` falls at the edge at which the synchronized reset asserts, and that reset clears ``dqs_regs``'s response toggle on the next ``clk`` edge. At the next ``aclk`` edge the cleared toggle counted as an answer while the held copy still read ready, so the transfer ended OKAY with the previous access's response and data. ``abandoned`` now also looks at ``core_ready`` itself.

.. list-table:: Responses of transfers taken N cycles before ``qs_ready`` falls, one earlier response since the core reset
   :header-rows: 1

   * - N
     - QTABLE read, before
     - after
     - ID read, before
     - after
   * - 2
     - OKAY, 0x44515301 (the ID read's data)
     - SLVERR, 0
     - OKAY, 0x44515301
     - SLVERR, 0
   * - 4
     - OKAY, 0x44515301
     - SLVERR, 0
     - OKAY, 0x44515301
     - SLVERR, 0
   * - 6
     - OKAY, 0x44515301
     - SLVERR, 0
     - OKAY
     - OKAY, its own response

Writes behaved as the reads. Over 72 trials (1 to 12 cycles before the fall, one and two earlier responses, ID, SHAPE_BURST and QTABLE), 16 broke the rule before the change and none after. The rule that the design keeps is now in the interface specification (AXI4-Lite slave, Resets): a transfer whose response rises by the first cycle in which ``qs_ready`` is low ends with its own response, and every other one caught by the reset ends SLVERR.

Raw arst_n
----------

``dqs_axi`` took its handshake outputs from the raw pin, and those outputs fed both the full flags and the enables of the address and data registers' clock gates. A pin that falls within the sampling window of an ``aclk`` edge at which an address is taken could set a full flag while the gate kept the old address, and the two cycles before the synchronized reset could hand the core the new data with the old address. Acceptance, the full flags and the gate enables now use the synchronized state alone, and the raw pin reaches only the five handshake outputs, one AND gate each. A Yosys trace of the netlist found the pin reaching the 12 flops and enables of the old crossing waiver before, and only the synchronizer's first stage and those outputs after, so the waiver was dropped. A cycle simulation cannot show the pin's time within a cycle. With the write-address gate's latch forced to the pin-low side and the flags to the pin-high side, the old RTL wrote QTABLE[1] with the data that the master gave for QTABLE[2], and the new RTL cannot split that way. A master that still offers a beat in the two ``aclk`` cycles after the pin falls can have it taken, so the interface specification asks the master to hold its valid signals low during reset, as AXI does.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - before (81279b5)
     - after (4388321)
   * - bench, seeds 1 to 4
     - 8 of 11 pass (packet, pause, core_reset miss the byte bound)
     - the same runs pass and miss; pause 535 and core_reset 72 failed checks on seed 1 against 526 and 54
   * - top's own cells, Yosys ``synth -flatten``, partitions and register files as black boxes
     - 10,163 (2,415 flops and latches)
     - 10,754 (2,479)
   * - top placement on the partition's placed views
     - 
     - WNS -4.3 ps, TNS -30 ps before the tree
   * - lint, xprop
     - clean, pass
     - clean, pass

The worst placed path runs from the synchronized core reset through ``core_ready`` to ``u_axi``'s read data (one ``clk`` cycle to the ``aclk`` edge), a path that the AXI change made. The tree and the flow's repair are left to the next layout run of the top, which has not been made. The crossing check of the sign-off command needs the routed top and was not run.
