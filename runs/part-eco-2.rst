Partition ECO 2: routing markers and setup of the class-7 ECO
==============================================================

part-eco-1 mapped the class-7 override onto spare gates of part-route-4's routed partition and proved it equal to the patched RTL, but the sign-off routing check found 326 markers on its layout, where the router had reported 0, and setup at SS missed by 27.1 ps. This run looked for the cause of the markers, changed the held-net route and the stage, and tried a setup repair by Vt swaps alone. The full stage did not finish (see Route), so neither sign-off figure has changed yet.

Cause of the markers
--------------------

We compared the nets of part-eco-1's DEF with part-route-4's. 933 nets have different wiring. Each of the 326 markers lies between exactly one of them and one net whose wiring is as before, and none lies between two changed nets. 164 changed nets take part, 17 markers are on a rerouted clock leaf and 309 on signal nets, so the freed clock leaves are only a small part of the fault.

The router never saw these pairs. During the ECO route every net that is not changed is a special net, with its wire copied as special shapes (held-net route of part-repair-2). ``drt::check_drc`` on part-eco-1's layout, in a box of port 0 (2 to 30 um by 68 to 100 um), read:

.. list-table::
   :header-rows: 1

   * - held nets shown as
     - markers
     - corner spacing
     - end-of-line and keep-out
     - metal spacing, width
   * - ordinary nets (as the sign-off check reads them)
     - 84
     - 61
     - 20
     - 3
   * - special nets, as in part-eco-1's route
     - 11
     - 11
     - 0
     - 0
   * - special nets with the router's patches
     - 41
     - 3
     - 37
     - 1
   * - patches and obstructions from M2 up
     - 145
     - 95
     - 49
     - 1

There are two faults:

- The held shapes are read with ``dbWirePathItr``, which skips the router's patches (``RECT`` in the DEF). 28,266 of part-route-4's 42,915 nets carry them. For ``net5068`` the DEF has ``NEW M2 ( 21177 90801 ) RECT ( -23 -9 0 9 )`` and three more, and none of the four came out of the iterator. The router routed next to metal that it did not see, and the end-of-line markers came back with the held wires.
- The router checks no corner spacing between its own wires and special-net shapes. With the patches added, 58 of the 61 corner-spacing markers in the box were still hidden. The same shapes as obstructions are checked (92 corner-spacing markers with obstructions alone).

The obstructions also give false markers, because each rectangle stands alone and the ends of a wire where it meets its own via count as line ends. This is the difference between 145 and 84.

Fix
---

flow/eco/route.tcl reads each held wire's patches from its codes (opcode 14 and its three operands, at the point that ``dbWireDecoder`` gives) and adds them to the special shapes. This applies to every stage that holds nets. With a fourth argument, which only the class-7 stage gives, it also draws the held shapes from M2 up as obstructions for the route and removes them afterwards. The blocking nets over the changed cells are still rerouted as before.

For setup, the stage runs ``repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin 5`` after the extraction, so that only Vt swaps are made. They keep every footprint and pin, so no cell moves and no wire changes. The swaps are then made in the written 6_1_fill.odb through a second database, since the session's copy has lost the router's patches. A swap outside an open incremental global route crashes in the router's callback::

    [INFO RSZ-0094] Found 88 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

so the repair runs between ``global_route -start_incremental`` and ``-end_incremental``. A first version swapped before the route, with every net estimated from the guides, and read +109.5 ps of setup and -35.9 ps of hold at FF on part-route-4's routed database, so it saw no miss and swapped nothing. Estimates from the guides of a routed database cannot be used.

Route
-----

``make part-eco`` with the obstructions (part-eco-2, 4 threads) held 42,006 nets as before, and drew 1,139,629 of their shapes as obstructions::

    [INFO FLW-0960] ECO route: 42006 nets held, 633 more rerouted beside the changed cells.
    [INFO FLW-0963] ECO route: 1139629 held shapes from M2 up shown as obstructions.
    [INFO DRT-0199]   Number of violations = 5646.
    Corner Spacing       0      5      0     14      0      0      0      0      0      0
    eolKeepOut           0   1981      0    890      0    201      0      0      0      0

The router now reports corner spacing against held wires. Its first pass took 13 min and left 5,646 violations (part-eco-1: 8 min, 2,529), and the second pass had come down to 1,970 at 80% of the die. The process had then grown to 25.7 GB (part-eco-1 peaked at 11.7 GB), with 2.1 GB left on the machine beside two other runs, and the run was stopped 39 min after its start. No layout was written.

route.tcl now draws only the held shapes within two gcells of a routed net's guides or a changed cell. In the crop check with all 933 changed nets as routed nets, that gave 637,086 obstructions over the die in place of 1,191,311 and the same 145 markers in the box, so no shape that the box needs was left out. The memory and the passes of the full route with this version have not been measured.

Setup repair
------------

The repair was run alone on part-eco-1's 6_final.odb, extracted with the flow's rules as in the stage (``build/eco2_dev``, not in the stage itself).

The repair found 88 endpoints under the 5 ps margin and swapped 26 cells to SLVT (6 scan flops, 20 gates and buffers) in 45 s::

    [INFO RSZ-0094] Found 88 endpoints with setup violations.
        final |       0 |      26 |        0 |      0 |     0 |    +0.0% |    5.050 |        0.0 |        0.0 |      0 | ...
    [INFO RSZ-0051] Resized 26 instances: 0 up, 0 up match, 0 down, 26 VT

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-1
     - after the swaps
   * - setup at SS, worst (total)
     - -27.1 ps (-517.8 ps), 60 endpoints
     - +5.1 ps (0)
   * - hold at SS
     - +14.2 ps
     - +14.2 ps
   * - hold at FF
     - +3.4 ps
     - +3.4 ps
   * - setup at FF
     - +188.7 ps
     - +188.7 ps
   * - worst slew
     - 306.3 ps (limit 320)
     - 306.3 ps

The swapped layout (part-eco-1's routing with the 26 swaps) was written to build/eco2_dev/vt_test.odb and given to the sign-off command's timing group (``signoff run signoff/dqs_part_eco.toml --only timing -j 4 -D odb=../../../../../eco2_dev/vt_test.odb --out build/eco_check_1``)::

    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 232 s
    FAIL  slack        36 of 37 items passed, 233 s
            fail pending/setup/func/SS: nothing fails under the pending row dqs_part_eco:slack:setup/func/SS: remove the row
    PASS  corners      11 of 11 items passed, 233 s

Its own extraction gives +5.05 ps of setup at SS (``g_port[0].u_port/u_write_back/queue_hits[12]``) and +3.39 ps of hold at FF (``pause_held[2]`` scan input). The pending row of the setup miss is removed. Note that this layout has part-eco-1's routing, so it still carries the 326 markers.

The logic group on the swapped layout (``--only logic -j 4 -D odb=../../../../../eco2_dev/vt_test.odb --out build/eco_check_2``) passed size, structure, crossings, equiv, frozen and rtl, with 137 cells resized (part-eco-1's 111 and the 26 swaps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-1
     - this record
   * - sign-off routing markers
     - 326 (290 corner spacing, 35 end-of-line, 1 metal spacing)
     - not measured, the route did not finish
   * - router violations after its first pass
     - 2,529
     - 5,646
   * - setup at SS, worst (total), sign-off's extraction
     - -27.1 ps (-0.52 ns), 60 endpoints
     - +5.05 ps (0), part-eco-1's routing with the 26 swaps
   * - hold at FF, sign-off's extraction
     - +3.39 ps
     - +3.39 ps

Time
----

part-eco-2 was stopped 39 min after its start, in the router's second pass. Its pin access took 7 min 45 s and its first pass 13 min, against 6 min 30 s and 8 min in part-eco-1. The repair alone took 45 s after a 2 min extraction. The sign-off timing group took 532 s and the logic group 222 s at 4 cores.

Not run
-------

- The full stage to GDS with the obstructions, and the sign-off routing and timing groups on its layout. The variant folder holds no 6_final files now, since the stopped run removed part-eco-1's before it started (a copy of part-eco-1's 6_final.odb is in build/eco2_dev).
- The repair step inside the stage. It was run only in a session of its own on part-eco-1's layout.
