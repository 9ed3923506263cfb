Top repair 2 and top sign-off 4
===============================

``make top-final THREADS=6`` went on from the clean route (top-route-clean-2, 18 markers), and ``make top-repair THREADS=6`` (commit 6e9c5c8) then ran the top's ECO stage on it, its first run on a routed top of the current build (top-repair-1 ran only on stand-ins): slew and capacitance repair at a 5% margin, setup at 5 ps, hold at 10 ps, with the unchanged cells locked and only the touched nets routed again.

.. code-block:: text

   before slow setup: worst -11.6 ps, total -11.7 ps
   before fast hold: worst -3.3 ps, total -20.4 ps
   before max slew: 204 pins over the limit, worst 504.1 ps against 320.0 ps
   [INFO RSZ-0034] Found 206 slew violations.
   [INFO RSZ-0038] Inserted 70 buffers in 185 nets.
   [INFO RSZ-0032] Inserted 188 hold buffers.
   changes: 259 cells added, 42 resized, 0 removed, 0 moved, 504 nets with other pins, 580 touched nets, 321 wires removed
   edited slow setup: worst 9.5 ps, total 0.0 ps
   edited fast hold: worst 10.0 ps, total 0.0 ps
   edited max slew: 62 pins over the limit, worst 353.2 ps against 320.0 ps
   detailed route: 580 nets routed, 495 rerouted beside the changed cells, 22044 held, 23 violations in 855 s

Rounds 2 and 3 rerouted 12 and 6 nets (18 markers, then none), and the check against the starting database found no new marker (207 markers in 56 areas of the whole die, 150 places also in the reference, none of the other 20 found again in a fresh session).

Sign-off
--------

``signoff run signoff/dqs_top.toml --record`` on the repair variant with the repair partition's views (top-signoff-4, 20 min at -j 6):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 51 s
   OPEN  electrical   11 of 13 items passed, 97 s
           fail slew/func/SS: 54 pins over; worst u_regs/_2508_/Y 0.352 ns (at most 0.32), u_qs_in/_0940_/Y 0.3517 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 98 s
           fail pending/setup/func/SS: nothing fails under the pending row dqs_top*:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row dqs_top*:slack:hold/*: remove the row
   OPEN  clocks       14 of 16 items passed, 273 s
           fail slew/func/TT: 94.202 ps (at most 60), u_regs/captured_write$_DFF_P_/CLK; 8 of 2357 pins over
   FAIL  lvs          6 of 8 items passed, 360 s
           fail pending/shorts: nothing fails under the pending row dqs_top*:lvs:shorts: remove the row
   OPEN  routing      5 of 13 items passed, 363 s
   OPEN  ir           0 of 2 items passed, 368 s
           fail drop/VDD: 2.6576 % (at most 2), 16.7 mV at u_part2 (329.157, 52.404)
   FAIL  drc          3 of 4 items passed, 1196 s
           fail pending/rule/M7.AUX.3: nothing fails under the pending row dqs_top*:drc:rule/M7.AUX.3: remove the row
   PASS  goals        3 of 3 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-3 (top-route-12)
     - top-signoff-4 (repair)
   * - setup at SS
     - -11.8 ps
     - +16.8 ps
   * - hold at FF
     - -2.8 ps, 3 endpoints
     - +6.1 ps
   * - slew at SS
     - 159 pins, worst 504.1 ps
     - 54 pins, worst 352.0 ps
   * - clock pin slew at TT
     - 7 pins, 93.7 ps
     - 8 pins, 94.2 ps
   * - router markers
     - 50
     - 18
   * - DRC, LVS shorts
     - 2 M7.AUX.3, 2 short groups
     - none
   * - IR drop VDD, VSS
     - 3.20%, 3.05%
     - 2.66%, 2.48% (pads, top-ir-3)
   * - power
     - 253.2 mW
     - 253.2 mW

Setup, hold, DRC and the LVS shorts pass, so their pending rows were removed. The wells item still reports 1,936 n-well pieces of the partitions without a tap, since the command counts the top's own taps only, and stays a ``tool:`` row with ``make wells`` standing in. The levels item fails because the partition's own run is not a PASS (the bench rows).

Causes of what is left, and the fixes tried in top-repair-3, which made things worse and were taken back:

- Slew: the resizer estimates the nets it builds from placement, which reads the long wires of the north strip short, so 54 of the 206 pins were still over the limit after extraction. The margin is now 20%.
- Clock pin slew: the tree builder hung two registers of the capture clock (u_regs/captured_write, captured_data[15]) at x = 27 um on a leaf whose buffer stands at x = 151 um. The stage now moves a register more than 60 um from its leaf buffer to the nearest leaf of the same clock.
- Routing and IR drop: as in top-route-clean-2 and top-ir-3.
