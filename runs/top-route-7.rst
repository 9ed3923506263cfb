Top route 7: the last markers and a clean route of their nets
=============================================================

The top's detailed route has not converged in one run. top-route-6 reached 54 violations after pass 7 and its pass on stubborn tiles was stopped at 38 GB (runs/top-route-5.rst). The rail-to-M7 via stacks were then cut to two columns, since the full-width stacks put a 0.5 um pad on M3 to M6 at every rail under every strap. top-route-7 is the first route on that grid. top-route-7b was the same build, to stop after pass 3 so that its database would be written with its markers (``make top-route TOP_ROUTE_END_ITER=4``, 6 threads), but it was terminated in pass 1 and wrote neither a database nor a report.

We wrote a stage that clears such markers on the routed database (``make top-route-clean``, flow/top/route_clean.tcl) and tried it on the one routed layout of the top that exists, top-route-4's. It has not run on a layout of the new grid.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - top-route-7 (8 threads)
     - 10,988 (40 min)
     - 2,066 (56 min)
     - 1,312 (29 min)
     - 63 (17 min)
     - stopped at 10% after 15 min
   * - top-route-7b (6 threads)
     - 10,988 (56 min)
     - terminated at 80% after 49 min (3,910 so far)
     - 
     - 
     - 

The two runs route the same global route with the same settings, and pass 0 ended with the same count and the same table, so the router is deterministic here, and a rerun that stops after pass 3 can be expected to leave the 63 markers of top-route-7. The last table of top-route-7::

    [INFO DRT-0199]   Number of violations = 63.
    Viol/Layer          M1     M2     M3     M4     M5     M6
    EOL                  0      1      0      0      0      0
    Metal Spacing        1      0     11      2      1      7
    Recheck              0      4      7      2      0      0
    Short                0      3      8      2      0      2
    eolKeepOut           0      6      1      5      0      0

On the old grid, top-route-6 came to 292 violations after pass 3 and 54 after pass 7, 45 of them M3 shorts. On the new grid pass 3 leaves 63, of which 27 are on M3 and 19 are shorts, and the first pass has M6 metal spacing as its largest group (1,418 of 10,988).

The markers
-----------

Neither run gave the markers of its last pass. top-route-7 reports markers every fifth pass (``-drc_report_iter_step 5``) and was stopped in pass 4, so it wrote none. top-route-7b writes a report after every pass from pass 1 on, and was terminated before the end of pass 1. The placement of the 63 markers by strip, channel and partition, their nets and the shapes under them are therefore not known, and the layer table above is all that we have of them:

- M3 holds 27 (11 spacing, 8 shorts, 7 rechecks). On the old grid these were shorts against the stacks' pads. The new pads are 0.11 um wide in place of 0.51, and whether the M3 markers that are left still lie at the stacks is not known.
- M6 holds 9 (7 spacing, 2 shorts). M6 is the layer of the partitions' supply pins and of the M6 to M7 vias of the partition grid, and M6 metal spacing was the largest group of pass 0 (1,418). Whether the pass 3 markers lie against those shapes is the first thing to read in the next run's report.
- M2 and M4 hold 14 and 11, with 6 and 5 end-of-line keep-outs. In the router's own check on top-route-4's layout (below), 50 of the 55 keep-outs named a single net.

Clean route
-----------

``make top-route-clean`` reads the router's report of the last pass (5_route_drc.rpt) and mends the database that the pass left:

- Each marker's sources (``net:``, ``iterm:``, ``bterm:``) give the signal nets to reroute. A marker that names only VDD, VSS, a macro obstruction or a fixed pin cannot be mended by routing, and the stage stops on it before routing, with the marker listed.
- Held nets with a wire on M2 or below over a cell of a rerouted net are rerouted as well, so that they cannot shut its pins off.
- The named nets are routed again globally (``global_route -start_incremental`` and ``-end_incremental``), with ``dqs_part`` made a CORE master around it by the route hooks.
- Every other net is held as fixed shapes (flow/eco/route.tcl) through ``detailed_route``.
- The stage fails if the router ends with any violation or an unrouted net. Otherwise the clean database takes the place of 5_2_route.odb, and the old one and its report are kept as 5_2_route_markers.odb and 5_route_drc_markers.rpt. The fill step and the route stage's report then run again.

The first version also rerouted every net with a wire within 0.5 um of a marker on the marker's layer. On top-route-4's layout, 6 markers took 77 such nets, mostly long buses of the north strip, and the route stalled at 23 violations, 15 of them against VDD and VSS and 11 on those buses. That rule was dropped. The route ends after pass 5, before the router's passes on stubborn tiles, and the stage fails if violations are left then.

Trial on top-route-4's layout
-----------------------------

The only routed database of the top is top-route-4's (the layout of top-signoff-1), whose grid still had the full-width stacks. Its router report was not kept, so markers were read with the router's own check in a 60 x 22 um window of the north strip (``drt::check_drc -box {100000 105000 160000 127440}``, 36 s and 4.7 GB). It found 122, 36 of them shorts and 30 of those M3 shorts of a signal against VDD or VSS::

    violation type: Short
        srcs: net:g_shaper\[2\].u_shaper/_0042_ net:VSS
        bbox = (125.7840, 114.4630) - (125.8020, 114.4970) on Layer M3

At that place the database holds the VSS stack under the M7 strap at x = 125.56 to 126.10 um, with cuts 7 wide from V2 to V6 (``VIA23_1_7_80_80`` 0.51 um wide on the rail at y = 114.48). top-route-7's global route database has the same stack 2 wide (``VIA23_1_2_80_80``, 0.11 um), so this cause is gone from the new layouts.

The stage ran on copies of that database at 6 threads or fewer (openroad with the stage's environment, outside make):

.. list-table::
   :header-rows: 1

   * - markers given
     - result
   * - one M3 short that names only VSS
     - stops before routing (``FLW-0973 1 markers name no signal net``), 1.4 s
   * - an empty report
     - stops (``FLW-0974 0 markers read from 0 entries``)
   * - 6 single-net spacing markers (2 of them on clock nets), with neighbours within 0.5 um
     - 83 nets rerouted, 24,811 held. 370, 77, 57, 24, 23 and 23 violations over passes 0 to 5 at 2 threads, stopped in pass 6
   * - the same 6, with the nets over their cells
     - 189 nets rerouted (6 named, 183 over their cells), 24,705 held. 914, 178, 157, 34, 20 and 20 violations over passes 0 to 5 at 6 threads, stopped in pass 6 at 10 GB
   * - 4 end-of-line markers on one two-pin net (``u_regs/net3620``), whose cells lie at least 0.3 um from every strap
     - 13 nets rerouted (1 named, 12 over its cells), 24,881 held. 108, 19, 13, 2, 2 and 1 violations over passes 0 to 5, then ``FLW-0972 The clean route left 1 violations``. Detailed route 409 s, whole run 435 s, 8.2 GB

The two runs with six markers were made before the cap of six passes, with the router's default of 64. Pin access took 2 min 20 s at 6 threads, and passes 0 to 2 took 1 to 3 minutes each, since the router still walks the whole die with the held nets as fixed shapes. Pass 6, the first on stubborn tiles, grew from 5 to 10 GB in under two minutes and was stopped. Of the 20 violations left by the second run after pass 5, 17 were against the 7-wide VDD and VSS pads, for instance::

    violation type: Short
        srcs: net:VSS net:net3452
        bbox = (126.0000, 119.8630) - (126.0180, 119.8970) on Layer M3

With the named net left out of the incremental global route, so that it kept its old guides, the last run gave the same 108, 19 and 13 violations over passes 0 to 2 and was stopped there. The global route made no difference on a net whose pins have not moved, and it is kept for nets that a later edit moves. In the last run, the one violation left was a short of ``word[23]``, one of the nets over the cells, against the VSS pad of the stack at x = 136.62 um on M3. On that layout the stage therefore fails, as it should, and the cause is the grid that has since been changed. No trial has yet ended at 0.

Cause and fix
-------------

On top-route-4's layout the cause of the markers that the stage cannot clear is the grid: its 7-wide stacks from the rails to M7 leave 0.51 um pads on M3 to M6 at every rail under every strap, and the rerouted nets of the cells below them short to those pads. That is the cause that the two-column stacks (flow/top/pdn.tcl) already address, and it is not to be covered by rerouting. For top-route-7 the causes cannot be given until a run writes the report of its last pass. If its markers name only VDD, VSS or a partition, the stage stops on them before routing and lists them, and the fix then belongs in the grid or the pins, not in this stage.

Not checked
-----------

- The stage has not run on a layout of the new grid, since top-route-7b was terminated before it wrote one. The next step is the same build stopped after pass 3 (``make top-route TOP_ROUTE_END_ITER=4``, about 2 h 30 min at 8 threads by top-route-7's pass times, and longer at 6), then ``make top-route-clean THREADS=6``. The before-and-after figures on that layout are therefore missing.
- No trial has ended with 0 violations, so the swap of the databases, the fill step and the route stage's report after it have not run. The make target was only seen to stop when there is no routed database.
- The timing of the rerouted nets was not measured. Clock nets named by a marker are rerouted with the rest (2 of the 6 nets of the second and third trials), which moves their delays.
- The router's own check was not run on the databases after the trials.
