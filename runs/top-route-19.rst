Top route 19: a taller north strip, and a clean stage that ends
================================================================

top-route-18 left 57 markers after the detailed route's pass 3, 38 of them in the north strip, and the first round of its clean stage aborted on a corrupted heap in the router's write-back of pin access points and then hung. This run takes both on.

Changes
-------

- The clean stage frees a held neighbour only when its M2 wire crosses a cell of a named net within 1 um of a marker, against 5 um before.
- The ECO route (flow/eco/route.tcl), which the clean, repair and ECO stages share, clears the stored access points of every pin before the router runs, not only those of the held nets.
- A route session whose log shows the signal handler's first line and that has not ended a minute later is stopped (scripts/watch_abort.sh), so the stage fails instead of hanging.
- The north strip is 18.9 um, against 18 um, which is what the area goal still allows: the die is 552.96 x 126.36 um, 69,872 um2 against 70,000 um2. signoff/dqs_top.power.toml holds the feed points that the new floorplan wrote.
- The top's route runs at 12 threads, against 6.

The first two changes were tried on top-route-18's saved database before this run, in a folder of their own. The first clean round then freed 225 neighbours instead of 675, ended at 23 violations instead of 66, peaked at 27 GB in its stubborn-tiles pass, and wrote its database without the abort::

   [INFO FLW-0960] ECO route: 25154 nets held, 225 more rerouted beside the changed cells.
   detailed route: 34 nets routed, 225 rerouted beside the changed cells, 25154 held, 23 violations in 989 s

Both changes were made together, so which of them ended the abort is not known.

Results
-------

``make top-cts THREADS=4`` and ``make top-final THREADS=12`` in the main build at 041af5d, with the strip and thread changes of this record not yet committed (they were committed with it in edd4f82).

.. list-table::
   :header-rows: 1

   * - stage (flow's own figures, SS unless named)
     - top-route-18 (18 um strip)
     - top-route-19 (18.9 um strip)
   * - clock tree, after its repair
     - +15.8 ps, hold +20.3 ps SS and +7.5 ps FF
     - +4.6 ps, hold +17.6 ps SS and +5.9 ps FF
   * - global route
     - +2.8 ps, no overflow, 339,523 um
     - +1.2 ps, hold +21.9 ps SS and +10.0 ps FF, no overflow, 341,668 um
   * - detailed route, passes 0 to 3
     - 10,053, 1,491, 934 and 57 violations (91 min at 6 threads, 18.7 GB)
     - 10,293, 1,293, 905 and 40 violations (40 min at 12 threads, 19.5 GB)
   * - clean stage
     - first round 66, then the abort and the hang
     - rounds of 31, 2, 2 and 2 violations; the last round's database is kept with 2 markers
   * - final report, as routed
     - 
     - setup -30.0 ps on one endpoint, hold +4.2 ps SS and -2.4 ps FF (total -3.6 ps), no limit violation

The first clean round named 28 nets and freed 84 neighbours, with 268,920 held shapes drawn as obstructions, and peaked at 34.2 GB in its stubborn-tiles pass at 12 threads. The later rounds stayed under 20 GB.

Of the 40 markers after pass 3, 17 lay in the north strip (38 in top-route-18), 12 beside the command FIFOs of the first three channels, and 11 on M6 and M7 at the south edge under ``u_part3``, on three nets from hold buffers of port 13's egress inputs up to the north strip. The two markers that every clean round left are:

- a short on M7 between ``net8736`` and a VSS strap, 1 nm wide and the height of the partition (x = 465.76 um). The net runs from ``hold8738`` in the south strip, one of port 13's egress hold buffers, to ``place4993`` in the north strip, and its M7 wire lies on the track that touches the strap's west edge;
- a metal spacing on M2 between ``net305`` and the edge obstruction of ``u_part3`` (x = 415.57 um, y = 100.1 um). The net ties a write-mask pin of command FIFO 2 high from a tie cell in the north strip above the partition's corner, and runs down the 2.9 um between the FIFO's pins and the partition, along the partition's edge.

Two more attempts on them were made on copies of the repaired database, each a reroute session of flow/eco/reroute.tcl in a folder of its own. Rerouting the 20 nets with a wire within 1 um of either marker on its layer left the same two markers. Moving ``hold8738`` 1.1 um west and the tie cell 2.3 um west by the detailed placer, and rerouting their nets, left them too. Moving ``place4993`` 1.1 um west as well, with an M2 blockage beside the partition's edge, left 15 violations, with ``net8736`` still on the same M7 track and the tie net's marker 1.2 um further north. Their cause therefore lies in the floorplan: the pins of port 13's egress inputs lie under a VDD strap, so their buffers' risers crowd one gap between straps, and the 64 write-mask tie nets of each FIFO take tracks in the narrow side of the channel where all the FIFO's pins face. Neither was changed in this session.

Repair and sign-off
-------------------

``make top-repair THREADS=8`` on the routed top, with the margins of 5 ps for setup and 10 ps for hold, gave +5.6 ps, hold +15.3 ps SS and +10.0 ps FF in its own figures after its edits (267 cells added, 21 resized, 576 nets routed in two rounds to 0 violations, no new marker in the route check). Its sign-off run (top-signoff-13, ``signoff run signoff/dqs_top.toml -j 6 -D part_variant=repair -D top_variant=repair`` with the repaired partition's views and ``--record``) found -0.23 ps of setup on one endpoint in the register block and -2.72 ps of hold at FF on one scan path, ``u_fifo0/write_pointer[0]`` to ``u_regs/response_data[5]/SI``, whose capture clock passes a leaf buffer that the stage's own far-sink step had added. Sign-off's timing on the routed top as the route left it (``--only timing -D top_variant=base``) and a repair that read its parasitics made the same edits, so the extraction was not the gap. The margins were raised to 10 ps and 16 ps (flow/repair.mk): the stage then added 837 cells and routed 2,814 nets in three rounds (157, 8 and 0 violations), with no new marker in the route check.

.. list-table::
   :header-rows: 1

   * - check (sign-off)
     - top-signoff-13 (margins 5 and 10 ps)
     - top-signoff-14 (margins 10 and 16 ps)
   * - setup at SS
     - -0.23 ps
     - +2.1 ps
   * - hold at SS, FF
     - -2.72 ps at FF (+13.6 ps at SS in flat timing on the same top)
     - +27.8 ps, +1.65 ps
   * - slew
     - pass
     - one pin at 342.5 ps against 320 ps (``place4475/A``, at the far end of a 201 um reset net that the stage routed again)
   * - clock pin slew at TT (listed)
     - 127.6 ps on 14 of 2,405 pins
     - 122.0 ps on 20 of 2,405 pins
   * - IR drop, VDD and VSS (listed)
     - 3.44% at ``u_fifo3``, 2.22% at ``u_part1``
     - the same
   * - routing, DRC, LVS shorts
     - the two markers above, one DRC marker (``M7.AUX.3``, the bend of ``net8736``'s wire) and the short of ``net8736`` to VSS
     - the same, open on their new rows of signoff/pending
   * - verdict
     - SIGNOFF FAIL: routing, drc, lvs, slack
     - SIGNOFF FAIL: electrical; open on the listed rows

``make top-views``, ``make targets`` (channels 11.664 um, SLVT 0.0% at the top and 21.4% in the partition), ``make scan-shift-top`` (36 chains), ``make wells`` and ``make flat-timing`` passed on the final top. Flat timing (flat-timing-9) gave setup +2.1 ps, hold +21.3 ps at SS and +1.7 ps at FF, and 26.7 ps of port skew on ``clk``. On top-signoff-13's top it had failed with -0.2 ps and -2.7 ps, on the same paths as the top's own run.

The VDD drop rose from the 2.50% of top-signoff-12 to 3.44%, and its worst node moved from ``u_part2`` to ``u_fifo3``, the command FIFO in the east margin, 37 um east of the last VDD bump column. The cause was not traced.

What failed or went unchecked
-----------------------------

- The two routing markers, the DRC marker and the short of the same net, and the slew pin, are new rows of signoff/pending.
- The top's repair stage has no step after its route that buffers a net found over the slew limit, as the ECO's slew step does for the partition.
- The margins of 10 ps and 16 ps were set from the gaps of one run. Whether they leave a margin at sign-off on another layout is not known.
