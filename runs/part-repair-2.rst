Partition repair 2: the ECO route holds every net it does not change
====================================================================

The repair stage (``make part-repair``) is an ECO on the routed partition. In part-repair-1 its detailed route ran pin access over the whole design for 10 minutes, swept every routing window in its first pass for 54 minutes at 4 threads, and ended that pass with 1,458 violations, 1,323 of them metal spacing on M1 and M2 that the second pass did not move. We traced those markers with small runs on part-route-3's database and changed the stage so that the router sees only the changed nets. On part-route-3 the stage now routes 50 nets in under 8 minutes to 0 violations, and every other wire stays exactly as it was.

Cause
-----

The markers come from the clock tree's non-default rule, not from the final stage. The tree builder gives 452 root nets (each clock gate's output and its ``clknet_0`` net, and the main clock's roots) a rule with double spacing (``CTS_NDR_*``, 36 nm on M1 to M3). The router tapers these nets at their pins, where the access vias of clock gates and buffers sit 18 nm from the M1 and M2 followpin rails, and it writes those stubs to the database with the TAPER mark (4,694 of them in part-route-3's DEF)::

    - u_cfg/g_class_quantum\[10\].group_clk ( clkbuf_0_u_cfg\/g_class_quantum\[10\].group_clk A ) ( u_cfg/g_class_quantum\[10\].u_group_gate GCLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_80
      + ROUTED M2 ( 57825 71739 ) ( 58476 * )
      NEW M2 TAPER ( 58476 71739 ) ( 58617 * )
      ...
      NEW M1 TAPER ( 57717 71865 ) VIA12 ;

A new router session that reads these wires back ignores the mark and checks the whole net at the rule's spacing. The via at (57.717, 71.865) lies 18 nm above the VSS rail, which is enough for the default rule and half of what the rule asks::

    violation type: Metal Spacing
        srcs: net:u_cfg/g_class_quantum\[10\].group_clk net:VSS
        bbox = (57.6900, 71.8290) - (57.7260, 71.8470) on Layer M1

The pin and the rail are both fixed, so no pass can mend such a marker, and they are spread over the die wherever a root pin is. The whole-die sweep has a second cause of its own: the router reroutes nothing it need not, but it reads every routed net into every window, and pin access runs over every unique instance.

Experiments
-----------

Each ran at 4 threads or fewer on copies of part-route-3's databases.

- The final stage adds 43,199 fill and decap cells (all CORE SPACER) and connects the supply pins of 7,935 buffers that the tree and the repairs had left open. ``remove_fillers`` takes every fill cell out again (48,413 cells, as in 5_2_route.odb). The database keeps M2 to M6 as routing layers and 435,496 guides.
- The router's own check (``drt::check_drc`` over the die, 8 minutes) finds the same 599 markers on 5_2_route.odb and on 6_final.odb without fill, type for type. Almost all are end-of-line checks on 8 nm slivers of a single net on M2 and M3, none is on a rule net, and none is among the repair's M1 markers. The stand-alone check therefore does not show the fault, and the final stage adds nothing that the check sees.
- A crop of the routed database to a 20 x 20 um window (1,972 cells, 1,499 nets with their wires) was routed again with ``-droute_end_iter 1``. It ended with 40 violations from 5_2_route.odb and 37 from 6_final.odb, all metal spacing on M1 and M2, unchanged by the second pass and every one on a rule net::

      Viol/Layer          M1     M2
      Metal Spacing       20     20

- The same crop with the rule taken off its 19 rule nets ended its first pass with 0 violations (108 s).
- The crop with 4 nets rerouted and the other 1,495 held as special nets ran pin access in under a second and its first pass in 10 s, to 0 violations.
- The incremental global route does not spread. Around two cells of u_cfg resized from NAND2x1 to NAND2x2 (6 nets, wires destroyed), ``global_route -end_incremental`` took under a second and left the guides of every net of the die as they were, those 6 included.

Fix
---

flow/eco/route.tcl holds the nets that an ECO leaves alone. Each one becomes a special net for the route, with its wire copied as special shapes, its guides saved and taken off, and the preferred access points of its pins cleared. After the route the shapes are removed and the wire, the guides and the net's type are put back, so its routing, TAPER marks and rule are exactly as they were. The router then reads only the changed nets, runs pin access only where they have pins, and checks them against the held wires as fixed shapes. A held net with a wire on M2 or below over one of the changed cells is rerouted instead, so that it cannot shut a new pin off from its access points. The repair script calls it between the incremental global route and ``detailed_route``.

Two traps were met on the way:

- The router reads the guides of special nets too, and stops (DRT-0218, guide not connected to design).
- With the held pins' old access points left in the database, the router crashed as it wrote the access points back (signal 11 in ``io::Writer::updateDbAccessPoints``, also from ``pin_access``). ``-no_pin_access`` avoids the crash but fails an assertion on any new or resized cell, which has no access point in the database.

On the crop, a VT swap and a new buffer (3 nets) were then routed in 41 s to 0 violations, and the DEF of the other 1,497 nets was the same as before, byte for byte.

part-repair-2
-------------

The stage ran unchanged but for the route (``make part-repair``, 4 threads) on part-route-3's 6_final.odb, with part-signoff-2's parasitics. The partition already carries the clock leaf and scan output fixes of part-repair-1, so the edits were the setup repair alone: ``repair_timing`` resized two cells and cloned one on the cfg paths (setup at SS from -15.0 ps to +9.8 ps in the script's own session, 8 endpoints). The router saw 50 nets and 46,263 special nets::

    [INFO FLW-0960] ECO route: 46261 nets held, 14 more rerouted beside the changed cells.
    Number of snets:          46263
    Number of nets:           50
    [INFO DRT-0267] cpu time = 00:07:44, elapsed time = 00:02:08, memory = 4301.08 (MB), peak = 4318.36 (MB)
    [INFO DRT-0199]   Number of violations = 170.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 0 violations in 465 s, 46261 nets held, 14 rerouted beside the changed cells

.. list-table::
   :header-rows: 1

   * - figure
     - part-repair-1
     - part-repair-2
   * - database
     - part-route-2's
     - part-route-3's
   * - edits
     - 20 cells added, 2 resized
     - 1 cell added, 2 resized
   * - nets the router reads as routable
     - every net (46,577)
     - 50
   * - pin access
     - 10 min 2 s
     - 2 min 8 s
   * - first pass
     - 54 min 20 s, 1,458 violations
     - 2 min 5 s, 170 violations
   * - end of the detailed route
     - stopped after pass 2 at 2 h 4 min, 1,330 violations
     - 0 violations after 4 passes, 7 min 45 s in all
   * - whole stage, to GDS
     - 
     - 23 min 45 s
   * - setup at SS after the flow's extraction (ps)
     - 
     - +9.8
   * - hold at FF after the flow's extraction (ps)
     - 
     - +3.5

The edits differ between the two runs, so the times compare the two ways of routing rather than the same change. part-repair-1 shared the machine with the top's route. Beside the 14 freed nets, the router saw 36 nets without a wire: the nets of the resized and cloned cells, whose wires were already gone when the script came to destroy them (so its count of destroyed wires reads 0), and 32 small nets that had no wire in part-route-3 either.

Patch shapes lost to the extraction
-----------------------------------

A first run of the stage wrote its database after the script's own extraction. Its 6_final.def had lost every RECT patch of the router (75,117 in part-route-3's DEF, none left) and most TAPER marks (4,694 down to 1,420), and every net's wire was rewritten as ordered paths. On the crop, ``extract_parasitics`` alone does the same (1,629 patches to none). The script now writes 6_1_fill.odb before it extracts, and the second run, whose figures are given above, keeps them. Its 6_final.def differs from part-route-3's only in the wires of the 17 rerouted nets and the clone's new net. The other 46,293 nets are the same byte for byte, and the DEF keeps all 4,694 TAPER marks and 75,151 patches.

Top level
---------

The same procedures serve the top, whose ECO stage is not written yet. What differs there:

- The top routes M2 to M7 (flow/top/route_layers.tcl is its FASTROUTE_TCL) with M8 and M9 for the grid.
- The four partitions are BLOCK masters. For global routing flow/top/route_prepare.tcl makes ``dqs_part`` a CORE master, so that the global router keeps M7 free between the straps, and route_finish.tcl makes it a BLOCK again. An ECO must do the same around ``global_route -start_incremental`` and ``-end_incremental``, and hand the router a BLOCK again.
- Pin access on a partition pin runs only when one of its nets is changed. A held net that ends on a partition pin stays fixed there.
- The top's last route (top-route-6) was stopped with violations. Held wires are fixed shapes to the router, so an ECO route at the top will neither see nor mend violations between held nets, and those must be cleared by a full route first.

Not checked
-----------

- No sign-off run on the repaired partition: DRC, LVS, antennas, equivalence and timing with sign-off's extraction are open. The +9.8 ps of setup comes from the flow's own extraction, in the script's session and again in the final report.
- Hold at FF stays at +3.5 ps, as before the edits, below the 10 ps that the flow keeps for the top's flat timing. The stage repairs hold only where its edits break it.
- The router's stand-alone check on the repaired database, for a comparison with the 599 markers of part-route-3, was killed by the system at 32 GB of memory and was not repeated.
- The top's ECO stage was not run, since another run owns the top's build.
