Partition repair 3: setup closed on the routed partition
========================================================

part-signoff-3 found setup at SS missed by 4.4 ps on 7 endpoints (total -14 ps), all from ``u_cfg/node_word`` through a buffer with 67 loads into port 1's ``class_view`` registers. The repair stage (``make part-repair``, ORFS variant ``repair`` beside ``base``) ran on part-route-4's routed database at 4 threads.

First run
---------

With the stage's old setup margin of 5 ps, ``repair_timing`` resized two cells and swapped the pins of one. Its own session read +5.2 ps with placement parasitics on the changed nets, but the flow's extraction of the repaired layout gave -2.5 ps (total -5.1 ps) on 4 endpoints::

    detailed route: 0 violations in 273 s, 42903 nets held, 2 rerouted beside the changed cells
    extracted slow setup: worst -2.5 ps, total -5.1 ps

A second run at 20 ps stopped in ``repair_timing``, which tried to rebuffer a net whose global route the incremental router had not built::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_port\[1\].u_port/_08738_/Y'

The stage now repairs setup without buffers (``-skip_buffering``), so it only resizes, swaps pins and clones, and its default margin is 20 ps.

Third run
---------

``repair_timing`` resized 23 cells (6 up, 17 to a faster threshold voltage) and swapped the pins of 17. No cell was added or moved. The detailed route held 42,780 nets and routed the 34 that the changes touched, with 853, 92, 41, 1, 1 and 0 violations over six passes (24 min). The stage took 39 min in all.

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-4
     - part-repair-3
   * - setup at SS, flow's extraction
     - -4.4 ps, total -14.0 ps, 7 endpoints
     - +5.0 ps
   * - hold at SS and FF, flow's extraction
     - +12.6 ps, +3.8 ps
     - +12.6 ps, +3.8 ps
   * - worst slew, capacitance
     - 289.6 ps of 320 ps, 17.9 fF of 23 fF
     - 289.4 ps, 17.9 fF
   * - router violations
     - 0
     - 0

Sign-off
--------

``make part-views PART_VARIANT=repair`` and ``signoff run signoff/dqs_part.toml -D part_variant=repair --record -j 6`` (part-signoff-4, 20 min)::

    SIGNOFF FAIL dqs_part (not signed off): 21 passed; failed: routing, drc, slack; open: bench,
    coverage, mutants, gatesim

Setup at SS is met at sign-off, +5.0 ps (slack fails only because its pending row, written for the unrepaired database, has nothing left to excuse), and hold stays +3.8 ps at FF. Power (56.0 mW) and IR drop (0.96%) are as before. But the ECO route left markers that the router itself did not report:

.. list-table::
   :header-rows: 1

   * - check
     - part-signoff-3 (base)
     - part-signoff-4 (repair)
   * - setup at SS
     - -4.4 ps, 7 endpoints
     - +5.0 ps
   * - routing rules
     - pass
     - 128 markers: corner spacing on M2 (56), M3 (53) and M4 (3), end-of-line keep-out and spacing on M3 and M4 (16)
   * - DRC in the 36 windows drawn
     - pass
     - 37 markers: M2.S.6 (12) and M3.S.6 (23) corner-to-corner spacing, M4.S.2 (2)

The markers lie between a rerouted net and a held one, for example ``clknet_2_0__leaf_g_port[1].u_port/u_events/entry_clk`` and ``net7051`` at (39.12, 73.38) um on M2. The ECO route shows every held net to the router as a special net with fixed shapes (flow/eco/route.tcl), and the router does not apply the corner spacing and end-of-line keep-out rules between its own wires and special-net shapes, so it reported 0 violations. part-repair-2 routed 50 nets on part-route-3 and was never signed off, and part-eco-1 shows the same class of marker (326) on the class-7 ECO's layout. The held nets must be shown to the router with their rules, or the markers checked and mended after the route, before either ECO stage can sign off. Until then the routed database as the route left it stays the signed variant (``PART_VARIANT=base``), with its 4.4 ps setup miss listed.
