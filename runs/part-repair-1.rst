Partition repair 1: an ECO for setup, clock pin slew and the scan outputs
========================================================================

part-signoff-1 left three physical misses on the routed partition: 2.5 ps of setup at SS, 11 clock pins over the 60 ps slew limit at TT, and eight ``scan_out`` ports without a buffer. The repair stage (``make part-repair``, 4 threads) mends them on 6_final.odb of the base variant and writes the ORFS variant ``repair`` beside it. It reads the slow, typical and fast Liberty, the functional SDC after the tree, and the SPEF that the sign-off run extracted for each corner. With those it reads -2.5 ps of setup at SS (8 endpoints, total -12.4 ps), the same as sign-off.

Cause of the clock slew
-----------------------

The 11 pins are not the ``s2_queue`` registers alone. They sit on four leaf nets, each of which also carries both clock pins of a register file:

.. list-table::
   :header-rows: 1

   * - leaf net
     - register file
     - flops over 60 ps
     - worst flop slew at TT (ps)
   * - ``clknet_leaf_0_clk_regs``
     - ``g_port[0].u_port/u_group_ram``
     - 2
     - 91.7 (``s2_queue[0]``)
   * - ``clknet_leaf_70_clk_regs``
     - ``g_port[0].u_port/u_queue_ram``
     - 4
     - 74.1
   * - ``clknet_leaf_65_clk_regs``
     - ``g_port[1].u_port/u_queue_ram``
     - 2
     - 73.4
   * - ``clknet_leaf_51_clk_regs``
     - ``g_port[3].u_port/u_queue_ram``
     - 3
     - 75.8

The tree hook takes the 16 register-file clock pins off the clock before the tree is built and joins each pin to the leaf net of its nearest flop afterwards. Each pin loads 25 fF, so a BUFx12 leaf that the tree builder had sized for a few flops drove about 61 fF, most of it at the far end of the wire at the macro's west edge::

    clknet_leaf_0_clk_regs  Pin capacitance: 54.140-55.430  Wire capacitance: 5.652
    clkbuf_leaf_0_clk_regs/Y  slew 48.7 ps at TT
    g_port[0].u_port/s2_queue[0]$_DFF_P_/CLK  slew 91.7 ps at TT

The repair gives each of the eight register files a BUFx12 leaf of its own, fed from the branch net that feeds the old leaf and placed about 4 um from the macro's clock pins, and leaves the flops on the old leaf. The register files then keep one buffer stage of insertion delay. The hook will put the pins back on the flop leaves whenever the tree is built again, so the same split belongs in the hook itself.

Other fixes
-----------

- Each ``scan_out`` port gets a BUFx2_ASAP7_75t_L between the last flop of its chain and the port, as the flow gives the other outputs.
- ``repair_timing -setup`` with a margin of 5 ps found the 8 endpoints within that margin after the clock split and resized two cells (one up, one to a faster threshold voltage).
- After the clock split, four write-enable inputs of the register files (``wen_in``) missed hold at FF by up to 6.3 ps. ``repair_timing -hold`` with a margin of 2 ps added four hold buffers.
- Every unchanged cell was locked during legalization, so only the 20 new and 2 resized cells moved, and the wires of the 31 nets that they touch were removed before the incremental global route.

Figures
-------

The columns before the route come from the repair script's own session, with sign-off's SPEF on every unchanged net and placement estimates on the 31 touched nets.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-1
     - before the edits
     - after the edits, before detailed route
   * - setup at SS (ps)
     - -2.5, 9 endpoints, total -13
     - -2.5, 8 endpoints, total -12.4
     - +8.3
   * - hold at SS (ps)
     - +10.7
     - +15.6
     - +14.0
   * - hold at FF (ps)
     - +4.5
     - +4.7
     - +3.3
   * - worst clock pin slew at TT (ps)
     - 91.7, 11 flops over 60
     - 93.9 (a register-file pin), 15 register clock pins over 60
     - 41.4, none over 60 (``s2_queue[0]``: 16.0)
   * - ``scan_out`` ports driven by a flop
     - 8
     - 8
     - 0
   * - router violations
     - 0
     - 
     - 1,458 after the first detailed-route pass, 1,330 after the second (stopped)

Detailed route
--------------

The detailed route does not reroute only the touched nets. Pin access ran over the whole design (10 minutes), and the first pass swept every routing window (54 minutes at 4 threads, beside the top's route at 8 threads) and ended with 1,458 violations, 1,323 of them metal spacing on M1 and M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    Metal Spacing      513    810      0      5      0      8      0      0      0
    Short                0     14      2     23      0     22      0      5      3
    [INFO DRT-0267] cpu time = 03:34:26, elapsed time = 00:54:20, memory = 14033.46 (MB), peak = 15006.75 (MB)

The wire length stayed at 240,479 um (240,402 um before), so the router kept the existing wires. The second pass took 56 minutes and ended with 1,330 violations::

    Viol/Layer          M1     M2     M3     V3     M4
    Metal Spacing      513    809      2      0      0
    [INFO DRT-0267] cpu time = 03:38:55, elapsed time = 00:55:31, memory = 14444.27 (MB), peak = 15454.29 (MB)

The M1 and M2 spacing counts did not move in that pass, and M1 carries no wire. That suggests spacing between fixed shapes (cell pins or obstructions) that the router cannot mend, rather than between wires, but we did not read where they are, since the router writes its DRC report only every fifth pass. The run was stopped there, after 2 h 4 min, so there is no repaired database yet, and no sign-off run was made on it. The next run should stop after the first pass with a DRC report (``-droute_end_iter 1``) and find those markers before routing further.

The first run of the stage estimated every net from the global route for its figures after the edits, which read +100.9 ps of setup at SS and -29.1 ps of hold at FF on 577 endpoints. Those estimates replace the extracted parasitics of the whole design, so the script now keeps the SPEF there. The figures above come from a session with the script as it now stands (but for a later check of the SPEF's age), stopped before the detailed route. The edits are the same in both.

Not checked
-----------

- No figure after detailed route, extraction or sign-off: routing violations, DRC, LVS, equivalence, slack, clock slew and port buffers on the repaired layout are all open.
- Hold at FF is +3.3 ps after the edits, against the 10 ps margin that the flow keeps for the top's flat timing, and it was +4.5 ps before them.
- The four register files whose clock pins were within 60 ps were split too, for a uniform tree. Their insertion delay changed too, and only the timing of the script's own session covers that.

Outcome
-------

The same three fixes now sit in the partition's own flow, so that ``make`` rebuilds them: the tree hook gives each register file a leaf buffer of its own and buffers the eight ``scan_out`` ports, and the repairs after the tree and after global routing aim 10 ps above the period (``SETUP_SLACK_MARGIN``). The partition is rebuilt from its clock tree with them (part-route-3). The repair stage stays as the start of later ECOs on the routed partition, and its detailed route remains open.
