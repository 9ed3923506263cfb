Make signoff 2: the steps after the partition, one at a time
============================================================

make-signoff-1 (03a2ee7) built and signed the partition of the present RTL and then stopped at ``top-final``, whose clean stage aborted on a corrupted heap and hung (top-route-18). This session ran the remaining steps of ``make signoff`` by hand, in the script's order and with its make targets, in the main checkout. The stamps of make-signoff-1's partition steps were left standing, and the partition's stages were not run again: their results are part-route-11's, its unchanged repair, its views and part-signoff-15. flow/eco/route.tcl, which the partition's repair stage reads, changed in 041af5d (every pin's access points cleared before the router runs), and that stage was not run again with it.

The steps were run by hand, rather than by a new ``make signoff``, so that the top's route could run at 12 threads while the scripts were changed, and so that a stage could be run again with a changed setting without the script rerunning the ones after it.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-27)
     - result
   * - top-cts (4 threads)
     - 13:55 to 14:11
     - +4.6 ps, hold +17.6 ps SS and +5.9 ps FF, die 552.96 x 126.36 um (top-route-19)
   * - scan-shift-part, xprop
     - 14:12 to 14:20
     - pass, 8 chains
   * - top-final (12 threads)
     - 14:12 to 15:17
     - 40 markers after pass 3, clean rounds to 2 markers, no abort (top-route-19)
   * - top-repair (8 threads)
     - 15:19 to 15:43, again 16:23 to 16:45 with sign-off's parasitics, and 16:48 to 17:19 with the margins of 10 and 16 ps
     - routed clean in each, no new marker in the route check (top-route-19)
   * - part-eco (6 threads)
     - 15:43 to 16:32
     - 102 spare gates, routed clean in three rounds, +5.6 ps after 28 Vt swaps (part-eco-12)
   * - top-views, targets, scan-shift-top, wells
     - 15:44 to 16:02, and top-views again at 17:21
     - written; targets, scan-shift-top (36 chains) and wells pass
   * - signoff dqs_top
     - 15:48 to 16:09 (top-signoff-13), 17:21 to 17:42 (top-signoff-14)
     - SIGNOFF FAIL: routing, drc, lvs and slack (-0.23 ps, -2.72 ps at FF); then SIGNOFF FAIL on one slew pin alone, open on the listed rows
   * - flat-timing
     - 16:10 to 16:13, 17:35 to 17:38
     - fail (-0.2 ps, -2.7 ps at FF), then pass (flat-timing-9)
   * - top-extract (``signoff run --only timing -D top_variant=base``)
     - 16:19 to 16:23
     - sign-off's parasitics of the routed top, -30.0 ps and -3.9 ps at FF as routed
   * - part-eco-views, part-handoff (eco), part-eco-synth, part-eco-lef, signoff dqs_part_eco
     - 16:37 to 17:00
     - LEF equal (2,691 lines); SIGNOFF OPEN, 25 passed, open on the debt rows alone (part-eco-12)
   * - top-eco, top-eco-views
     - 17:24 to 17:30
     - the repaired top reassembled with the ECO'd partition (top-eco-6)
   * - signoff dqs_top_eco
     - 17:31 to 17:52
     - SIGNOFF OPEN, 20 passed, open on the listed rows, with the slew pin's new row; equivalence and the frozen items pass (top-eco-6)
   * - targets, scan-shift-top, wells, again on the final top; wells on both ECO'd layouts; scan-shift-part on the ECO'd partition (``PART_VARIANT=eco``)
     - 17:45 to 18:00
     - pass: SLVT 0.0% of 25,649 cells at the top, 36 chains shifted at the top and 8 in the ECO'd partition, 0 of 1,997 and 0 of 490 n-well pieces untapped in both variants
   * - flat-timing-eco
     - 17:53 to 17:56
     - pass: setup +2.1 ps, hold +21.5 ps at SS and +1.7 ps at FF (flat-timing-eco-6)

Each sign-off run was made with ``--record``, so runs/signoff.csv holds the figures of top-signoff-14, part-eco-12 and the reassembled top's run.

Changes to make signoff
-----------------------

- scripts/watch_abort.sh stops a route session of the top's clean stage or of an ECO's reroute rounds whose log shows the signal handler's first line and that has not ended a minute later, so the step fails instead of hanging (041af5d).
- The top's route runs at 12 threads and its repair at 8, and the repair reads sign-off's extraction of the routed top, which a new step (``top-extract``) makes first, as ``part-extract`` does for the partition (edd4f82). On this top the repair made the same edits with either extraction.
- The top's repair margins are 10 ps for setup and 16 ps for hold (2c0b816). The last repair ran with them before they were committed, beside the changes that edd4f82 then committed.

What was not run
----------------

- ``make signoff`` from a clean checkout of the present commit, end to end. Its partition steps would run again, since the files that they read changed.
- The scan-shift check on the reassembled top.
