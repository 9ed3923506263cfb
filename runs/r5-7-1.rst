r5-7-1: the choice takes a head's new group before its load
============================================================

A ready port reads its macros for its own S1 choice whether or not the lane pick takes it, so that the pick stays off the read address. A head event that reached a ready port that was not picked therefore started no load, and when it made a group that was not cached the port's choice, the port was eligible and not ready in the next cycle. Both lanes of the head's cycle had gone to other ports, which cannot be picked again at once, so a lane of the partition idled (design review R5-7, listed as ``lane_idle_head_at_unpicked_port``).

Such a head can move the choice only to its own group, and only when that group had no active queue before it. The group then holds exactly one active queue, the head's. The choice now takes such a new group while the head is in the event buffer: the port stays ready, S1 reads the new group in place of the prefetch, S2 takes the group node from the macro and judges the queue round there, and without a pick the read serves as the group's load. Each class whose group choice is the new group shows it in its view as cached with the head's queue alone, beside the class round robin, so nothing is added after the class choice. The lane pick still reaches no read address. A new group that does not stay eligible, or that is cancelled for its own debt, leaves the cache to the group that the class held, since S2 has no prefetched node (its own design review rows, in the patch).

The other two listed waits of the same cause stay open. A new group whose class is not the port's choice in the next cycle is read by no S1 and waits for a load ahead of need. A head that loads its class's choice with the head counted closed the dropped-load wait in the port model, but it was not taken (below).

What was run
------------

All runs are on this clone, against 3ec7c3e (before) and 4abefcc (after), with at most three threads.

- ``make part-synth part-place PART_CORES=3`` on 3ec7c3e, 365f747, 48e4357, 93c2a53 and 4abefcc, and on a variant that selected the new group after the class choice from a per-class flag (not committed). On the placed databases of 3ec7c3e, 93c2a53, 4abefcc and the variant, OpenSTA (through the flow's ``run`` target) reported the worst slack into the read-address compares of the write-back bypass and into the class nodes by port, and the arrival at the macros' read addresses.
- ``make eco-cells`` on 3ec7c3e, 93c2a53 and 4abefcc.
- ``signoff run signoff/NAME.toml --only design,bench -j 3`` for ``dqs_part``, ``dqs_top`` and their ECO configurations, on 93c2a53 and on 4abefcc.
- ``make xprop`` and ``make eco-xprop`` on 48e4357 and on 4abefcc.
- ``bash tests/run_bench.sh`` and ``make eco-rtl && DESIGN=designs/dqs_top_eco.json bash tests/run_bench.sh`` on seed 1, and every run of both lists on seeds 1 to 4 with ``+seed=N`` from the same builds. The before column takes the RTL of 3ec7c3e with the bench of 5e38032, which retimes the unpicked_head phase. 3ec7c3e's own bench was run on seed 1 of both lists.
- ``make model`` and ``make model-selftest`` (``MURPHI_THREADS=3``), and the port model once more with a check beside a dropped load, on the change and on the variant that was not taken.
- The same bench build with Verilator's ``--assert``, which ``tests/run_bench.sh`` does not pass, for events, packet, workload and core_reset on the main list and events, class7, pause and drr on the ECO's list, seed 1, on 4abefcc. No assertion of the RTL failed, the new one that a ready port's new group is applied in its S1 cycle included. A false assertion put into a scratch copy did stop the run, so the build checks them.

The bench
---------

The unpicked_head phase had stopped forming rounds when the lane pick began to put a port picked two cycles before first (8c15ba6). Port 4j, picked alone in P0, took lane 0 in P0+2, so the phase counted 0 rounds and failed on that alone inside packet, which fails anyway. The random_heads phase of events found no idle lane on 3ec7c3e on seeds 1 to 8, and none either in a copy with 0.55 packets a cycle instead of 0.40. The bench could not build ``WB_DIST`` = 8, since neither the top nor ``tests/run_bench.sh`` passes a parameter to ``dqs_part``. The phase now releases port 4j two picks after ports 4j+1 and 4j+2, sends every second head to class 7 with the override, and runs in events::

  before (3ec7c3e's RTL, 5e38032's bench, seed 1)
  BENCH FAIL cycle 37176: partition 0 used 0 lanes while port 0 was eligible, at the first pick that sees a head event
  FIGURE unpicked_head_lost_lanes 256
  unpicked_head: lanes lost 0 after a locked packet, 256 at a head's first pick, 0 other, with 256 rounds with port 4j picked alone and then left out beside ports 4j+1 and 4j+2

  after (4abefcc)
  FIGURE unpicked_head_lost_lanes 0
  unpicked_head: lanes lost 0 after a locked packet, 0 at a head's first pick, 0 other, with 256 rounds with port 4j picked alone and then left out beside ports 4j+1 and 4j+2

The dropped_load phase of packet forms no round for the same reason and was not retimed. On 4abefcc events passes on seeds 5 to 8 as well, on both lists, and so does class7.

A first version of the change put a new group that was cancelled for its own debt into the cache. On seed 4 of packet that left 31,557 lanes idle against 31,276 before (1,216.4 against 1,189.2 per 1,000 cycles). With the class's old group kept, packet matches 3ec7c3e on seeds 3 and 4.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs passing, main list, seeds 1 to 4
     - 7, 7, 7, 7 (8 on seed 1 with 3ec7c3e's own bench)
     - 8, 8, 8, 8
   * - runs passing, ECO's list, seeds 1 to 4
     - 7, 7, 7, 7 (8 on seed 1 with 3ec7c3e's own bench)
     - 8, 8, 8, 8
   * - ``unpicked_head_lost_lanes`` (events), both lists
     - 256 in 256 rounds
     - 0 in 256 rounds
   * - ``random_heads_idle_lanes`` (events), seeds 1 to 4
     - 0
     - 0
   * - packet, failed checks, seeds 1 to 4
     - 56,738, 61,329, 62,498, 57,722
     - 56,719, 61,449, 62,498, 57,722
   * - packet, idle lanes per 1,000 cycles (random phase), seeds 1 to 4
     - 1,194.5, 1,198.4, 1,197.4, 1,189.2
     - 1,183.9, 1,190.7, 1,197.4, 1,189.2
   * - pause, failed checks, seeds 1 to 4
     - 1,006, 891, 1,101, 535
     - 981, 881, 1,101, 524
   * - core_reset and drr, failed checks, seeds 1 to 4
     - 712, 614, 629, 577 and 635, 694, 665, 665
     - the same
   * - ``head_load_lost_lanes``, seed 1 (packet, pause, core_reset)
     - 176, 4, 160
     - 174, 6, 160
   * - synthesized cells of ``dqs_part``
     - 36,764 (6,007.6 um2 with macros)
     - 39,441 (6,338.5 um2 with macros)
   * - worst slack and total after detailed placement
     - -161.7 ps, -160.2 ns
     - -73.0 ps, -33.1 ns
   * - latest read address after placement, group and queue macro
     - 1,029.8 and 1,030.1 ps
     - 1,037.9 and 1,004.9 ps
   * - worst read-address compare (queue, group) after placement
     - -9.1 and -4.8 ps
     - -28.4 and -0.7 ps
   * - ``make eco-cells``, one port scheduler, frozen and patched
     - 5,875 and 5,867
     - 6,376 and 6,295
   * - port model
     - 1,498,142 states (model-4)
     - 1,620,456 states, no error, 136 s on three threads

The runs that fail, packet, pause, core_reset and drr, fail on the debt cause before and after. The failed checks of packet rose by 120 on seed 2 of the main list, while its idle lanes fell from 31,522 to 31,409. On the ECO's list packet has 54,866 failed checks on seed 1 against 55,936, and the same counts on seeds 2 to 4, and pause, core_reset and drr have the main list's pattern. ``signoff run --only design,bench`` on 4abefcc ends OPEN for ``dqs_part``, ``dqs_top`` and both ECO configurations, with design passed and the bench open on the rows of packet, pause, core_reset and drr alone (11 of 15 and 12 of 16 items). 4abefcc changes only the structure of the choice against 93c2a53, and every bench run of both lists gives the same counts on seeds 1 to 4.

Timing
------

The first form of the change (365f747 to 93c2a53) selected the new group after the class choice: a third source on the queue choice's active bits, and a select on the group read address that waited for the class and group choice. Its worst slack after placement moved from -161.7 ps to between -136.6 and -180.5 ps over three placements, since the placer spreads widely on these paths, but the slack by endpoint showed where it went. Before the change the worst paths ran from a queue macro's read data through S2 into the class nodes, and the read-address compares of the bypass were close to zero. At 93c2a53 the worst path ran into those compares::

  3ec7c3e  wns max -161.69   Startpoint: g_port[0].u_port/u_queue_ram/u_macro   Endpoint: g_port[0].u_port/class_view[320]$_DFF_P_
  93c2a53  wns max -136.60   Startpoint: pause_held[25]$_SDFF_PN0_              Endpoint: g_port[3].u_port/u_write_back/queue_hits[0]$_DFF_P_

.. list-table:: Worst slack (ps) into the queue read-address compares, by port
   :header-rows: 1

   * - port
     - 3ec7c3e
     - 93c2a53
     - per-class flag
     - 4abefcc
   * - 0
     - 5.5
     - -31.2
     - 1.4
     - -14.1
   * - 1
     - -9.1
     - -43.3
     - -31.4
     - -9.0
   * - 2
     - -4.4
     - -43.3
     - -12.5
     - -28.4
   * - 3
     - 17.0
     - -136.6
     - -43.2
     - -2.4

Selecting the new group from a per-class flag in parallel with the cached node still left the read addresses up to 39 ps later than before (1,069.1 ps against 1,029.8 ps at the group macro) and the worst slack at -148.0 ps, with 38,893 cells. 4abefcc puts the new group into each class's view before the class select, so the choice keeps its structure. Its read addresses arrive within 8 ps of 3ec7c3e's at the worst port and earlier at most ports, and the remaining spread of the compares (-28.4 ps on port 2, whose address arrives at 1,004.8 ps against 1,030.1 ps before) lies in the placement of the compare logic. The price is 548 more cells than the per-class flag and 971 more than 93c2a53.

The port model
--------------

The model takes a new group as the RTL does and checks that after a cycle in which the port was ready and not picked, the next choice finds its group. The broken model without the new group fails that check in 193 states, which is the lost cycle of R5-7. The broken models of a port that never loads and of a head that does not load on arrival are now caught first by the check after a free read cycle, since the choice takes a new group without a load, and their expected errors in ``make model-selftest`` changed accordingly. All 22 broken models report their errors.

A further check, that no eligible port lacks its group in the second cycle of a dropped load, fails on the change in 7,799 states: a head's new group in class 1 at a port that chose class 0, then a head for class 1's cached group in the next S2, whose load is dropped while class 1 chooses the new group. A variant in which a head loads its class's choice with the head counted (its own group behind an S2 of its class) passed every check with this one, in 1,613,216 states. Its port scheduler took 6,356 cells against the change's 6,050 in the mapping of ``make eco-cells``, and the partition 39,404 synthesized cells against 38,599, since it puts every class's group choice on the group read address. Put on top of 4abefcc it gave 40,726 cells (10.8% above 3ec7c3e), -148.8 ps and -123.7 ns after placement against 4abefcc's -73.0 ps and -33.1 ns, and the same bench counts on seeds 1 and 2 of the main list, with ``--assert``. It was not taken, and the check is not kept in the model.

Not checked
-----------

- No clock tree, route or repair was run on the new RTL, sign-off ran only its design and bench groups, and no netlist was simulated. The slack after placement spreads by tens of picoseconds from one RTL to the next, and the next layout must confirm it.
- The synthesized cell count rose by 7.3% (2,677 cells), more than the 3% that the project allows without a strong reason, and the port scheduler by 8.5% in ``make eco-cells``. The reason given is requirement 1, with the slack after placement better than before and the read addresses within 8 ps of before.
- The dropped_load phase forms no round, so the bench measures neither the wait behind a dropped load nor this change's effect on it.
- No run was made at ``WB_DIST`` = 8 (with 0.55 packets a cycle on four ports of 30 queues), since the bench cannot build that ``WB_DIST``.
- The design review rows written with the change (in its patch) have not been read by a reviewer who had no part in it.
- ``tests/run_bench.sh`` builds without ``--assert``, so the RTL's assertions are not checked by the bench runs above, only by the runs with ``--assert`` listed.

Decision
--------

Not taken for the present layout. The change mends R5-7 in the bench (0 lanes lost in 256 rounds against 256), but it adds 331 um2 of cell area on top of 3ec7c3e (6,338.5 against 6,007.6 um2), and the queue debt test of 99f150a, which the present partition layout needed for setup, adds 326 um2 of its own. Together they would take the partition's outline, which the floorplan sizes at 52% utilization, to about 13,600 um2 against the specification's goal of at most 13,000 um2 (the partition of 99f150a is 12,910 um2). The partition of part-route-10 was laid out without it. The patches are kept in ``r5-7-1/``: ``r5-7-1.patch`` (RTL and the class-7 patch, on 3ec7c3e) and ``r5-7-1-bench-model-spec.patch`` (testbench, port model and specification). The Murphi cases of its broken models are not kept. A next version must find the area elsewhere in the port scheduler, or mend the cause with less logic.
