Partition repair 4 to 6: the ECO route with obstructions and rounds
===================================================================

part-repair-3 closed setup on the routed partition, but its ECO route left 128 corner-spacing and end-of-line markers against the nets that it held (runs/part-repair-3.rst). The ECO route now keeps the held nets' patches and draws their shapes near the routed nets as obstructions, which the router checks for those rules (runs/part-eco-2.rst). These runs are the repair stage on part-route-4's database with that route, at 4 threads beside the top's detailed route. The stage's timing repair was the same in each: 22 cells resized, setup at SS +20.0 ps in the stage's own session, no cell added or moved.

The parasitics came from a sign-off run on the base database alone (``signoff run signoff/dqs_part.toml --only parasitics,slack --out build/signoff/part_base``, -4.4 ps at SS as in part-signoff-3), since ``build/signoff/dqs_part`` held part-signoff-4's extraction of the repaired layout, which the stage would have read as current.

part-repair-4
-------------

Obstructions from M2 up within two gcells of the routed nets (490,039 shapes). The router went from 1,955 violations after pass 0 to 81, 44, 44, 17 and 11, and stayed at 11 from pass 5 on, at 27 GB, which left 7 GB for the top's route beside it. It was stopped in its seventh pass. The report of pass 5 shows why no pass mends them::

    violation type: Corner Spacing
        srcs: net:g_port\[1\].u_port/_01457_ obstruction:  obstruction: ...
        bbox = (39.9330, 73.2510) - (39.9780, 73.2780) on Layer M2
    violation type: Lef58EolKeepOut
        srcs: net:g_port\[1\].u_port/_01412_ obstruction:  obstruction: ...
        bbox = (42.1470, 72.4410) - (42.1930, 72.4680) on Layer M2

Each of the 11 lies between a routed net and a held one, at a pin that the routed net must reach beside the held wire, and only moving the held wire can clear it.

part-repair-5
-------------

The route now runs in rounds (flow/eco/route.tcl). A round stops after six passes, and the next round reroutes the nets that the markers name, with the held nets whose obstructions a marker touches, while every other net is held again. Obstructions are drawn on M2 to M4 only, where every marker of part-repair-3 and part-eco-1 lay, and within one gcell (404,201 shapes). Round 1 followed part-repair-4's counts exactly (1,951, 194, 81, 44, 44, 11) in 37 min at up to 26 GB. Its 11 markers named 27 nets. Round 2 held 42,888 nets with 150,903 obstructions, and the router stopped on 21 of the 27 nets::

    [ERROR DRT-0218] Guide is not connected to design for net g_port\[1\].u_port/_02058_

The guides of these nets had been taken off while they were held and put back afterwards. A test session that held and released every net showed the same guides before and after, so the cause is not in the copy. The nets of a later round now get new guides from an incremental global route, as the top's clean route does.

part-repair-6 and part-repair-7
-------------------------------

part-repair-6 added an incremental global route for the nets of a later round, in the same session. The top's clean route ran the same code beside it (top-route-9) and stopped in its second round with DRT-0218 on 7 nets as well, so part-repair-6 was stopped before it got there. New guides do not help. The likely cause, which was not confirmed, is that the router keeps its pin access from the first call, which skipped the pins of the nets that were special then.

Each later round is now a session of its own. A stage whose route leaves markers writes its database as 6_1_fill-failed.odb with the nets for the next round, and make runs flow/eco/reroute.tcl on it, up to three times: an incremental global route of those nets, then the held route of six passes. part-repair-7 (``make part-repair PART_SIGNOFF_PARASITICS=build/signoff/part_base/parasitics``):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - held, obstructions
     - violations after each pass
     - time
   * - 1 (the stage)
     - 70, with 34 more over the changed cells
     - 42,780, 404,201
     - 1,951, 194, 81, 44, 44, 11, 11
     - 45 min
   * - 2 (reroute.tcl)
     - the 27 that the 11 markers name
     - 42,888, 150,903
     - 281, 25, 16, 1, 1, 0
     - 15 min at 9 GB

The stage took 52 min from the routed database to GDS. The repaired database has the same 22 resized cells as part-repair-3 and reached the router's 0 without a pass on stubborn tiles.

Sign-off
--------

``signoff run signoff/dqs_part.toml -D part_variant=repair -j 8 --record`` (part-signoff-5, 17 min)::

    SIGNOFF FAIL dqs_part (not signed off): 21 passed; failed: routing, drc, slack; open: bench,
    coverage, mutants, gatesim

Slack fails only because its pending row, written for the unrepaired database, has nothing left to excuse.

.. list-table::
   :header-rows: 1

   * - check
     - part-signoff-4 (part-repair-3)
     - part-signoff-5 (part-repair-7)
   * - setup at SS, hold at FF
     - +5.0 ps, +3.8 ps
     - +0.1 ps, +3.7 ps
   * - routing rules
     - 128 markers
     - 12 markers: corner spacing on M2 (7) and M3 (5)
   * - DRC in the 36 windows drawn
     - 37 markers
     - 11 markers: M2.S.6 (6) and M3.S.6 (5)
   * - power, IR drop
     - 56.0 mW, 0.96%
     - 56.0 mW, pass

Eleven of the 12 routing markers lie between ``g_port[0].u_port/net7089``, a net of 73 pins that round 1 routed, and held nets around (48, 15) um, for example::

    Corner Spacing/M2: g_port[0].u_port/_02460_ and g_port[0].u_port/net7089 at 47.868 13.635 um
    Corner Spacing/M3: g_port[0].u_port/net7089 and queue_units[10] at 48.771 12.571 um

The router reported none of them, so the held shapes there were not drawn as obstructions. They are drawn only within a gcell of the routed nets' guides, and the router's wire for this net must have left its guides by more than that. This was not confirmed, and the next step is to draw the obstructions from the routed nets' own bounding boxes, or to check the routed nets with the router's checker after the held nets are released and route another round on its markers.

Setup at SS is met by 0.1 ps, against +5.0 ps on part-repair-3's layout with the same 22 resizes, since the reroutes moved the parasitics of the repaired paths.
