Partition ECO 1: the class-7 override on the spare cells
========================================================

The class-7 override (specification, Class-7 override) is taken as an ECO on the routed partition. ``make part-eco`` writes the ORFS variant ``eco`` beside ``base`` and leaves ``base`` as it is. It writes the netlist of the source database, finds in it the nets that the change taps (``eco/class7_nets.py``), rewires spare gates and cuts nets by script (``flow/eco/part_eco.tcl``), routes only the changed nets with the held-net route of part-repair-2, and writes 6_final.odb, .v, .def, .spef, .sdc and .gds as the repair stage does. ``make part-eco-synth`` synthesizes the patched RTL with the flow's own script into the same variant, and ``signoff/dqs_part_eco.toml`` proves the ECO's layout against it and against the patched RTL.

The partition's detailed route on the frozen RTL (part-route-4's database) had not landed when this record was written, so the stage ran on its global-route database, 5_1_grt.odb, which has the same netlist, with ``PART_ECO_EDITS_ONLY=1``. That mode makes every edit and the incremental global route, writes 6_0_eco_edits.odb and stops, since a global-route database has no detailed wires to hold. The figures below come from that run, part-eco-1a.

Gate-level change
-----------------

Synthesis spread the class choice over the gates that read it. Nets equal to the three ``class_choice`` bits exist, but ``choice_class`` (the D inputs of ``s2_class``), the group choice and the read addresses are built from the round robin's inner terms (in port 0 an AO222 and AO211 tree over the waiting bits and ``class_round``) and not from them, so forcing those nets to 7 would not reach them. The cut that holds is at the inputs of the choice logic, as the patch's own reasoning suggests. While class 7 waits, every waiting bit of classes 0 to 6 that the choice reads is cleared, and so the round robin sees class 7 alone and picks it. ``class_round`` must stay unmasked for ``s2_class_round``, and class 7's request term (``class_round`` or not spent) must still be true when class 7 is spent, so that term takes ``class7_waiting`` on its not-spent input.

The nets carry synthesis counter names (``_00762_``), which differ between the four ports. ``eco/class7_nets.py`` therefore finds each one by its function. It evaluates the netlist on 4,096 random patterns of register, macro and port values and takes the net whose values equal the RTL signal's, and it stops when one is missing. It then follows each waiting net and ``class_round`` to their readers.

.. list-table:: Change per port
   :header-rows: 1

   * - logic
     - cells
     - nets tapped or cut
   * - ``class7_waiting`` from the QN outputs of ``class_active[7]``, ``head_classes[7]`` and ``pause_held[7]``, one gate from the registers
     - 2 AND2 (the two copies share eight loads), 1 INVx2, 1 NOR2
     - 3 QN nets tapped
   * - mask of classes 0 to 6: the pause input of each waiting gate becomes ``pause[i]`` or ``class7_waiting``
     - 7 OAI21
     - ports 0 and 3: the pause pin of the 7 waiting AOI21 gates cut and rewired. Ports 1 and 2, where the same gates also feed ``class_round``: the 7 gates copied onto spare AOI21, and their choice loads moved to the copies (21 and 29 pins, 4 and 1 of them buffer inputs)
   * - class 7's request term
     - 1 OR2
     - its not-spent input (``class_spent[7]`` QN) cut
   * - other readers of ``class_round`` in the choice
     - port 3: 2 OR2
     - port 3: the two inputs of one NAND2 cut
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
     - 24, 31, 31 and 26 gates in ports 0 to 3, 112 in all
     - 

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
     - 0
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
     - 4
     - 4
   * - all
     - 24
     - 31
     - 31
     - 26
     - 78 gates

No spare flop and no new cell was needed, and no cell was added, moved, resized or removed. The 76 tied D pins take spare ties of their port's group or a neighbour's. Class 7's deficit flops lie up to 90 um from the nearest group, so some tie nets are long.

The first mask cost setup. Taken from the existing ``class7_waiting`` net, with an inverter and a NAND2 per class, it put three gates in front of the waiting bits, on the path to the macros' read address, and setup at SS in the stage's session went from -0.3 ps to -134.1 ps on the global-route database. Building ``class7_waiting`` again from its registers brought that to -23.0 ps, the OAI21 in place of the NAND2 to -16.5 ps, and keeping the masked ``class_round`` off the request terms of classes 0 to 6, whose waiting bits are already masked, with class 7's term masked on its not-spent input, to -5.0 ps (total -0.04 ns).

Equivalence
-----------

``signoff run signoff/dqs_part_eco.toml --only equiv,rtl,structure -D odb=6_0_eco_edits.odb`` passed on part-eco-1a::

    PASS  structure    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 41 s
    PASS  rtl          6 of 6 items passed, 105 s

equiv proved 4,998 of 4,998 registers' next states and 1,008 of 1,008 macro inputs against the patched netlist, and 4,922 registers' clocks. The 76 registers more in the first count are class 7's deficit and ``owed`` flops, which the patched netlist replaces by constants. ``--only equivalence`` is not a name that the command takes, so the group was run as ``--only equiv,rtl``.

A wrong edit fails. In a scratch copy of the stage, with the pause pin of class 3's waiting gate in port 0 left on ``pause[3]`` (one wire left out)::

    FAIL  equiv        4 of 6 items passed, 68 s
            fail registers: 103 of 4998 registers' next states differ from the synthesised netlist: g_port[0].u_port.aux_correction, ...
            fail macros: 14 of 1008 macro inputs differ from the synthesised netlist: g_port[0].u_port.u_queue_ram.u_macro/raddr_in[0], ...

A second scratch copy left out class 7's request-term OR in port 2, and equiv passed it. That OR matters only while ``class_spent[7]`` is set, which the patched design never reaches after reset, so the check judges the registers from reachable states and does not see the omission. The stage keeps the OR, so that the ECO does not rest on that invariant.

Route
-----

The ECO's detailed route has not run, since it needs the routed database. On part-eco-1a the edits changed 385 nets: the spare gates' new nets, the nets that lost or gained a pin, and the tie nets. The stage destroys their wires after the edits, routes them with every other net held (flow/eco/route.tcl), along with held nets whose M1 or M2 wires lie over a changed cell, and fails on any violation left.

Timing
------

The stage reads the source database's SPEF when there is one, and on a global-route database it estimates every net from the guides. After the edits the changed nets are estimated from placement. In the stage's own session on part-eco-1a:

.. list-table::
   :header-rows: 1

   * - figure
     - before the edits
     - after the edits
   * - setup at SS, worst (total)
     - -0.3 ps (-0.3 ps)
     - -5.0 ps (-41.2 ps), 16 endpoints
   * - hold at SS
     - +25.4 ps
     - +22.0 ps
   * - hold at FF
     - +10.0 ps
     - +3.2 ps
   * - setup at FF
     - +189.4 ps
     - +189.4 ps
   * - slew, capacitance
     - no pin over the limit
     - no pin over the limit

The worst setup path after the edits runs from ``class_active[7]`` of port 1 through the copied AOI21 of a waiting bit to ``queue_hits`` of the write-back. The stage repairs nothing, so that no cell is added or moved, and the hold at FF stays met but under the 10 ps that the flow keeps for flat timing.

Time
----

The stage took 110 to 145 s on part-eco-1a, of which about 10 s are the net search, without the detailed route, the final report and the GDS. part-repair-2 routed 50 nets on a routed partition in 7 min 45 s and reached GDS in 23 min 45 s. The rebuild it saves is the whole flow: part-route-4 took 57 min from synthesis to the end of global routing (4 min synthesis, 3 min floorplan, 12 min placement, 18 min clock tree, 20 min global routing), and its detailed route had run 2 h without converging (2,207 violations after pass 2) when this record was written. part-route-3's detailed route took 2 h 17 min.

Not run
-------

- The ECO on the routed database, its detailed route, final report and GDS: the routed database had not landed.
- The timing and layout groups of the sign-off command, frozen, and every check that reads the GDS or extracted parasitics. The [frozen] table names base's 6_final.odb, which does not exist yet.
- The bench, gate simulation and coverage on the ECO's netlist.
- The timing views of the ECO'd partition and the top on them.
