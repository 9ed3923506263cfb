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

``make top-cts THREADS=4`` and ``make top-final THREADS=12``, then ``make top-repair THREADS=8``, in the main build at 041af5d with the strip and thread changes of this record not yet committed.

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
   * - repair stage
     - 
     - +5.6 ps, hold +15.3 ps SS and +10.0 ps FF, no slew or capacitance violation; 267 cells added, 21 resized, 576 nets routed in two rounds to 0 violations, and the route check found no new marker

The first clean round named 28 nets and freed 84 neighbours, with 268,920 held shapes drawn as obstructions, and peaked at 34.2 GB in its stubborn-tiles pass at 12 threads. The later rounds stayed under 20 GB.

Of the 40 markers after pass 3, 17 lay in the north strip (38 in top-route-18), 12 beside the command FIFOs of the first three channels, and 11 on M6 and M7 at the south edge under ``u_part3``, on three nets from hold buffers of port 13's egress inputs up to the north strip. The two markers that every clean round left are:

- a short on M7 between ``net8736`` and a VSS strap, 1 nm wide and the whole height of the partition (x = 465.76 um). The net runs from ``hold8738`` in the south strip, one of port 13's egress hold buffers, to the north strip, and its M7 wire lies on the track that touches the strap's west edge;
- a metal spacing on M2 between ``net305`` and the edge obstruction of ``u_part3`` (x = 415.57 um, y = 100.1 um). The net ties a write-mask pin of command FIFO 2 high from a tie cell in the north strip above the partition's corner, and runs down the channel along the partition's edge.

Not run on this top at the time of writing: the views, the sign-off run, flat timing and the reassembled top after the class-7 ECO. The two markers are not mended.
