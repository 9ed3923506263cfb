Partition ECO 1: the class-7 override on the spare cells
========================================================

The class-7 override (specification, Class-7 override) is taken as an ECO on the routed partition. ``make part-eco`` writes the ORFS variant ``eco`` beside ``base`` and leaves ``base`` as it is. It writes the netlist of the source database, finds in it the nets that the change taps (``eco/class7_nets.py``), rewires spare gates and cuts nets by script (``flow/eco/part_eco.tcl``), routes only the changed nets with the held-net route of part-repair-2, and writes 6_final.odb, .v, .def, .spef, .sdc and .gds as the repair stage does. ``make part-eco-synth`` synthesizes the patched RTL with the flow's own script into the same variant, and ``signoff/dqs_part_eco.toml`` proves the ECO's layout against that netlist and against the patched RTL.

part-eco-1 ran on part-route-4's routed database (the frozen RTL, detailed route 0 violations after 2 h 35 min). The stage was developed on the same run's global-route database, which has the same netlist, with ``PART_ECO_EDITS_ONLY=1``: that mode makes every edit and the incremental global route, writes 6_0_eco_edits.odb and stops (run part-eco-1a).

Gate-level change
-----------------

Synthesis spread the class choice over the gates that read it. Nets equal to the three ``class_choice`` bits exist, but ``choice_class`` (the D inputs of ``s2_class``), the group choice and the read addresses are built from the round robin's inner terms (in port 0 an AO222 and AO211 tree over the waiting bits and ``class_round``) and not from them, so forcing those nets to 7 would not reach them. The cut that holds is at the inputs of the choice logic. While class 7 waits, every waiting bit of classes 0 to 6 that the choice reads is cleared, so the round robin sees class 7 alone and picks it. ``class_round`` stays unmasked for ``s2_class_round``. The choice reads it through a request term per class (``class_round`` or not spent), and only class 7's term needs a mask, since the other terms meet masked waiting bits. That term takes ``class7_waiting`` on its not-spent input, which keeps the mask off the ``class_round`` path.

The nets carry synthesis counter names (``_00762_``), which differ between the four ports. ``eco/class7_nets.py`` finds each one by its function. It evaluates the netlist on 4,096 random patterns of register, macro and port values, takes the net whose values equal the RTL signal's, and stops when one is missing. It then follows each waiting net and ``class_round`` to their readers.

.. list-table:: Change per port
   :header-rows: 1

   * - logic
     - spare gates
     - nets tapped or cut
   * - ``class7_waiting`` again from the QN outputs of ``class_active[7]``, ``head_classes[7]`` and ``pause_held[7]``, one gate from the registers
     - 2 AND2 (two copies share eight loads), 1 INVx2, 1 NOR2
     - 3 register outputs tapped
   * - mask of classes 0 to 6: the pause input of each waiting gate becomes ``pause[i]`` or ``class7_waiting``
     - 7 OAI21
     - ports 0 and 3: the pause pin of the 7 waiting AOI21 gates cut and rewired. Ports 1 and 2, where the same gates also feed ``class_round``: the 7 gates copied onto spare AOI21 and their choice loads moved to the copies (21 and 29 pins, 4 and 1 of them buffer inputs)
   * - class 7's request term
     - 1 OR2
     - its not-spent input (``class_spent[7]`` QN) cut
   * - port 3's NAND2 that inverts ``class_round`` for the choice
     - 1 AOI21 of the two ``class_round`` terms and ``class7_waiting``
     - the NAND2's output loads moved
   * - ``s2_class7`` from ``s2_class[2]`` and ``s2_class[0] & s2_class[1]``, which exist as nets
     - 1 AND2, 1 NAND2
     - 
   * - ``class_pointer`` held on a class-7 grant: ``s2_class7 ? (rst_n & class_pointer) : next``
     - 3 NOR2, 3 AO22
     - the 3 D pins cut
   * - ``class_spent[7]`` never set: ``s2_class7 ? (rst_n & class_spent[7] & !(s2_valid & s2_class_round)) : next``
     - 1 OR2, 2 NOR2, 1 AO22
     - the D pin cut
   * - class 7's deficit and ``owed`` flops load zero
     - 
     - 19 D pins moved from the shared ``class_input`` nets to the nearest spare tie
   * - total
     - 24, 31, 31 and 25 gates in ports 0 to 3, 111 in all
     - 387 nets changed

.. list-table:: Spare gates used
   :header-rows: 1

   * - kind
     - port 0
     - port 1
     - port 2
     - port 3
     - in a group
   * - AND2x2
     - 3
     - 3
     - 3
     - 3
     - 4
   * - AO22x1
     - 4
     - 4
     - 4
     - 4
     - 6
   * - AOI21x1
     - 0
     - 7
     - 7
     - 1
     - 8
   * - INVx2
     - 1
     - 1
     - 1
     - 1
     - 4
   * - NAND2x1
     - 1
     - 1
     - 1
     - 1
     - 10
   * - NOR2x1
     - 6
     - 6
     - 6
     - 6
     - 10
   * - OAI21x1
     - 7
     - 7
     - 7
     - 7
     - 8
   * - OR2x2
     - 2
     - 2
     - 2
     - 2
     - 4
   * - all
     - 24
     - 31
     - 31
     - 25
     - 78 gates

No spare flop and no new cell was needed. The spare gates in use are swapped in place to their SLVT twins, which have the same footprint, and each input is taken from the buffered copy of its net nearest to the gate, never from a register output that has a copy, nor behind a hold buffer. Class 7's deficit flops lie up to 90 um from the nearest spare group, so some tie nets are long.

Route
-----

The edits changed 387 nets, 276 of which had wires. The router saw 1,052 nets: those 387, 633 held nets with M1 or M2 wires over a changed cell, and nets that had no wire in part-route-4 either. The other 42,006 nets were held as they were::

    [INFO FLW-0960] ECO route: 42006 nets held, 633 more rerouted beside the changed cells.
    [INFO DRT-0199]   Number of violations = 2529.
    [INFO DRT-0199]   Number of violations = 347.
    [INFO DRT-0199]   Number of violations = 249.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 0 violations in 1704 s, 42006 nets held, 633 rerouted beside the changed cells

Pin access took 6 min 30 s and the six passes 22 min. The sign-off command's frozen check counts 932 nets rerouted.

The router's 0 is not the sign-off command's. Power (55.3 mW on the workload) and the static drop passed in the same group, and failed only on the pending rows for the partition and the top, which also matched the ECO's name and are now written for those two levels. Its layout group (``--only layout --out build/signoff_eco_layout``) passed placement, grid and macros, gave antenna N/A for the kit, and failed routing on 326 markers::

    FAIL  routing      5 of 15 items passed, 658 s
            fail rules/Corner_Spacing/M2: 108 in .../routing/violations.txt: _033_ and net7138 at 25.909 96.453 um, clknet_0_g_port[0].u_port/g_class[3].class_clk and clknet_3_6__leaf_g_port[0].u_port/g_class[7].class_clk at 21.053 78.399 um, ...
            fail rules/Corner_Spacing/M3: 178 ...
            fail rules/Lef58EolKeepOut/M4: 12 ...

Every marker has at least one net whose wiring in the ECO's DEF differs from part-route-4's, and many are on clock nets that were freed because a tied flop of class 7 lies under them. The 76 tied D pins make their flops changed cells, so the held nets over them, clock leaves among them, are routed again, and the router does not see the corner spacing that the command checks. part-route-4 itself passes the same check (``signoff run signoff/dqs_part.toml --only routing``: 6 of 6 items, 234,390 um of wire), so the markers come from the ECO route. The likely fix is to free only the nets that shut a changed pin off from its access points, and not every net over a changed cell; it has not been tried.

Equivalence and sign-off
------------------------

``--only equivalence`` is not a name that the command takes, so the logic group was run (``signoff run signoff/dqs_part_eco.toml --only logic -j 4 --out build/signoff_eco_eq``) on part-eco-1::

    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  crossings    2 of 2 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  frozen       6 of 6 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 204 s
    SIGNOFF PARTIAL dqs_part_eco (not signed off): 6 passed

equiv and rtl proved 4,998 of 4,998 registers' next states, 74 of 74 outputs and 1,008 of 1,008 macro inputs equal to the patched netlist and to the patched RTL, and 4,922 registers' clocks and resets. The 76 registers more in the first count are class 7's deficit and ``owed`` flops, which the patched netlist replaces by constants. frozen found no change of ports, clock tree, placement, pins, pin order or outline, with 0 cells added, removed or moved and 111 resized (the SLVT swaps).

A wrong edit fails. In a scratch copy of the stage on the global-route database, with the pause pin of class 3's waiting gate in port 0 left on ``pause[3]`` (one wire left out)::

    FAIL  equiv        4 of 6 items passed, 68 s
            fail registers: 103 of 4998 registers' next states differ from the synthesised netlist: g_port[0].u_port.aux_correction, ...
            fail macros: 14 of 1008 macro inputs differ from the synthesised netlist: g_port[0].u_port.u_queue_ram.u_macro/raddr_in[0], ...

A second scratch copy left out class 7's request-term OR in port 2, and equiv passed it. That OR matters only while ``class_spent[7]`` is set, which the patched design never reaches after reset, so the check judges the registers from reachable states and does not see the omission. The stage keeps the OR, so that the ECO is equal to the patched netlist in every state.

Timing
------

The stage's session reads part-route-4's 6_final.spef for the frozen layout and extracts the ECO's layout after the route (the flow's extraction, not sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-4
     - part-eco-1
   * - setup at SS, worst (total)
     - -4.4 ps (-14.0 ps), 7 endpoints
     - -27.1 ps (-517.8 ps), 60 endpoints
   * - hold at SS
     - +14.1 ps
     - +14.2 ps
   * - hold at FF
     - +3.8 ps
     - +3.4 ps
   * - setup at FF
     - +189.0 ps
     - +188.7 ps
   * - worst slew
     - 289.6 ps (limit 320)
     - 306.3 ps
   * - capacitance, clock pin slew, scan outputs
     - within limits
     - within limits

The sign-off command's timing group (``--only timing --out build/signoff_eco_timing``) read the same setup miss with its own extraction, and passed the rest::

    PASS  parasitics   3 of 3 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 247 s
    FAIL  slack        35 of 36 items passed, 248 s
            fail setup/func/SS: -0.027062 ns (at least 0), g_port[2].u_port/class_active[7]$_SDFFE_PN0P_/QN to g_port[2].u_port/u_write_back/queue_hits[3]$_DFF_P_/D; 60 of 11042 endpoints miss, by 0.5178 ns in all
    PASS  corners      11 of 11 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 576 s
    PASS  constrained  19 of 19 items passed, 576 s
    PASS  clocks       10 of 10 items passed, 577 s
    PASS  sdc          20 of 20 items passed, 577 s
    figures: period_ns=1.176 setup_slack_ns=-0.027062 hold_slack_ns=0.00339 timed_endpoints=22248 exceptions=2 excepted_endpoints=0

The miss now stands in signoff/pending. The masks lie on the S1 path from the class state to the macros' read address, which already missed by 4.4 ps, and they add two gates to the class-7 side of it. The stage adds no buffer and sizes no cell, so that nothing is legalized, and this miss is open. On the global-route database, with every net estimated from the guides, the versions of the stage read:

.. list-table::
   :header-rows: 1

   * - version
     - setup at SS, worst (total)
   * - frozen layout
     - -0.3 ps (-0.3 ps)
   * - masks built from the registers, inputs taken from register outputs
     - -52.7 ps (-14.18 ns)
   * - inputs from the nearest buffered copy
     - -39.0 ps (-2.09 ns)
   * - spares in use swapped to SLVT
     - -32.7 ps (-1.07 ns)
   * - port 3's inverted ``class_round`` reader replaced, not masked
     - -23.3 ps (-0.90 ns)

A first version took the mask from the existing ``class7_waiting`` net through an inverter. Its figures in the session were estimated from placement for the changed nets, which read far too well (-5.0 ps where the guides give -52.7 ps), and the stage now estimates every net from the guides on a global-route source. On a routed source the "edited" figures of this run repeated the frozen layout's, since the SPEF still held the old parasitics of the changed nets, and the stage no longer prints them there.

Time
----

``make part-eco`` took 2,554 s (42.6 min) from the routed database to GDS at 4 threads: 31.4 min to the written database, of which 28.4 min are the detailed route, and the rest for the final report and the GDS. A rebuild from the frozen RTL took 57 min to the end of global routing in part-route-4 (4 min synthesis, 3 min floorplan, 12 min placement, 18 min clock tree, 20 min global routing), 2 h 35 min of detailed route, and the final stage, so about 3 h 40 min, with other runs beside it on the machine.

Not run
-------

- The decks group (DRC, LVS) on the ECO's GDS.
- The bench, gate simulation and coverage on the ECO's netlist.
- Timing repair: the 27.1 ps setup miss at SS is left as it is.
- The timing views of the ECO'd partition and the top on them.
