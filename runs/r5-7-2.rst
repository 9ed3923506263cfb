r5-7-2: the choice takes a head's new group before its load, within the area goal
==================================================================================

Design review R5-7 (``lane_idle_head_at_unpicked_port``): a head event that reached a ready port that the lane pick did not take started no load, because the port's macro read cycle went to its own S1 choice. When the head made a group that was not cached the port's choice, the port was eligible and not ready in the next cycle, and a lane of its partition idled. r5-7-1 mended it on 3ec7c3e (0 lanes lost in 256 rounds) but added 331 um2 of cells, which with the queue debt by profile of 99f150a would have taken the partition's outline to about 13,600 um2 against the goal of 13,000 um2. This run ports that mend onto ca35d46 with less logic and measures it.

The change keeps r5-7-1's behaviour. A new group is a group that was neither active nor cached in its class when its head arrived. While the head is in the event buffer, and no operation is in its second cycle, the choice can take such a group: the port stays ready, the queue choice is the head's queue, S1 reads the new group in place of the prefetch, S2 takes the group node from the macro's bypassed word, and without a pick the read serves as the group's load. A new group that does not stay eligible, or that is cancelled for its own debt, gives the cache back to the class's old group. The logic differs from r5-7-1's in three ways:

- The new-group test is made once, on the head's class, through the class that ``selected`` already multiplexes for S2 and the operations. Outside an S2 and an operation's second cycle that is the head's class. r5-7-1 made the test and a new-group view in each of the 8 classes before the class select.
- The queue choice and the group read address take the head's queue and group after the choice, with the select made from the choice's class and group. The lock needs no term, since a locked group is always cached.
- The group debt adds the quantum less one, made from flops, and the group's spent test is one sum like the queue's (51f1a31), so a new group's deficit from the macro passes one adder.

Commits: f765692 (the mend, first form), 601641c (port model), 3895431 (bench), 51f1a31 (the form taken), and the commit of this record with the specification, the design review and signoff/pending.

What was run
------------

All runs are at ca35d46 (before) and at the commits above, with at most three threads (one run at four, below), and the machine shared with other work.

- ``make part-synth PART_CORES=3`` and ``make part-place PART_CORES=3`` on ca35d46 and 51f1a31 in build/, and the same with ``PART_WORK`` set to a folder of its own under build/ for each variant below, ca35d46's at ``PART_CORES=4`` as well (the same netlist and placement, -29.9 ps). Three variants were measured on copies of the tree (``git archive`` of ca35d46 or HEAD with one file changed) so that they could run beside the others: ca35d46 with the group debt rewrite of 51f1a31 alone (p1), ca35d46 with ``aux_queue``'s multiplexer written in another equal form (p2), and 51f1a31 with the same kind of rewrite of ``aux_queue`` (p3). None of them changes a function.
- OpenSTA through the flow's ``run`` target on each placed database: worst slack and total by endpoint group (the read-address compares ``queue_hits`` and ``group_match``, the write-back stages, the class nodes, the S2 and operation flops) and the latest arrival at each macro's ``raddr_in`` pins, after ``estimate_parasitics -placement``.
- ``make part-cts PART_CORES=3`` on ca35d46 (in its own folder) and on 51f1a31 (in build/).
- ``make eco-cells`` on ca35d46, f765692, 51f1a31 and the cancel-select variant.
- ``BENCH_JOBS=3 SEED=N bash tests/run_bench.sh`` and ``make eco-rtl && DESIGN=designs/dqs_top_eco.json BENCH_JOBS=3 SEED=N bash tests/run_bench.sh`` for N = 1 to 4 on ca35d46 (an exported copy of the commit, so that the clone could change meanwhile) and on 51f1a31 (in the clone), and on the ECO's list at ca35d46 once more with the bench of 3895431. Seed 1 of both lists on f765692, and all four seeds of the main list on the variant that caches a new group cancelled for its own debt.
- A bench build with Verilator's ``--assert`` on 51f1a31 (not kept): events, packet, workload, core_reset, pause and drr on the main list, and events, class7, packet and pause on the ECO's list, seed 1. A copy whose new assertion was made false (the port is never ready with a new group) stopped packet after 29.5 us of simulated time, so the build checks the assertions and the bench reaches the new case.
- ``make model MURPHI_THREADS=3`` and ``make model-selftest MURPHI_THREADS=3`` (rumur installed from the Debian package for this run), and the port model once more with a check that is not kept (below).
- ``make xprop`` and ``make eco-xprop`` on 51f1a31.
- ``signoff run signoff/dqs_part.toml --only lock,design,bench -j 3 --out build/signoff/chk_part`` on 51f1a31 with this record's documents, before and after the R5-7 row left signoff/pending.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (ca35d46)
     - after (51f1a31)
   * - synthesized cells and cell area of ``dqs_part`` (``make part-synth``)
     - 39,374 cells, 4,903.1 um2 (6,333.5 um2 with macros)
     - 39,603 cells, 4,905.6 um2 (6,336.0 um2 with macros)
   * - outline at 52% utilization
     - 125.496 x 102.870 um (12,910 um2)
     - 125.496 x 102.870 um (12,910 um2)
   * - worst slack and total after detailed placement
     - -29.9 ps, -2.26 ns
     - -54.8 ps, -13.3 ns
   * - latest read address after placement, queue and group macro
     - 1,022.3 and 1,018.3 ps
     - 1,030.6 and 1,079.1 ps
   * - worst read-address compare (``queue_hits``)
     - -29.9 ps
     - -39.4 ps
   * - class nodes, worst slack and total
     - -19.3 ps, -1.38 ns
     - -54.8 ps, -10.96 ns
   * - after the clock tree's repair (``make part-cts``)
     - setup +6.7 ps at SS; hold +22.2 ps SS, +8.7 ps FF (as part-route-10)
     - setup +9.5 ps at SS; hold +22.6 ps SS, +9.9 ps FF
   * - ``make eco-cells``, one port scheduler, frozen and patched
     - 6,220 and 6,124
     - 6,314 and 6,221
   * - runs passing, main list and ECO's list, seeds 1 to 4
     - 8 of 12 on each, every seed
     - 8 of 12 on each, every seed, the same runs
   * - ``unpicked_head_lost_lanes`` (packet), both lists, seeds 1 to 4
     - 256 in 256 rounds
     - 0 in 256 rounds
   * - ``random_heads_idle_lanes`` (events), ``dropped_load_lost_lanes`` and ``lock_end_lost_lanes`` (packet)
     - 0, 0, 0
     - 0, 0, 0
   * - packet, failed checks, main list, seeds 1 to 4
     - 56,994, 61,585, 62,754, 57,978
     - 56,718, 61,448, 62,497, 57,721
   * - packet, failed checks, ECO's list, seeds 1 to 4
     - 56,192, 62,028, 60,563, 57,360
     - 54,865, 61,771, 60,306, 57,103
   * - packet, idle lanes per 1,000 cycles, main list, seeds 1 to 4
     - 1,194.5, 1,198.4, 1,197.4, 1,189.2
     - 1,183.9, 1,190.7, 1,197.4, 1,189.2
   * - pause, failed checks and idle lanes per 1,000 cycles, seeds 1 to 4 (both lists)
     - 1,006, 891, 1,101, 535; 169.6, 172.9, 143.9, 153.3
     - 981, 881, 1,101, 524; 169.6, 149.8, 143.9, 144.6
   * - core_reset and drr, failed checks, seeds 1 to 4
     - main 712, 614, 629, 577, ECO 602, 615, 582, 650; drr 635, 694, 665, 665
     - the same
   * - ``head_load_lost_lanes``, main list seed 1 (packet, pause, core_reset)
     - 176, 4, 160
     - 174, 6, 160
   * - grants per cycle: workload, packet with six-cell and 36-cell frames, events spread
     - 6.800 G cells/s, 7.141 and 6.056, 8.000
     - the same on every seed
   * - port model
     - 1,498,142 states (model-4)
     - 1,620,456 states, no error, 129 s on three threads; 22 of 22 broken models report their errors

The packet run's failed checks fall by the 256 lanes of the phase and its verdict on seeds 3 and 4, and by more on seed 1, where the random phase's idle lanes fall too. On seed 2 of the main list they fall by 137 only, while the idle lanes fall from 1,198.4 to 1,190.7 per 1,000 cycles, as r5-7-1 found on the same seed. packet, pause, core_reset and drr fail on the debt cause before and after, and no other run fails. The ECO's list of ca35d46 with the bench of 3895431 gives the same counts as with its own bench on seeds 1 to 4, and its phase still loses 256 lanes in 256 rounds with every second head in class 7.

``signoff run --only lock,design,bench`` ends SIGNOFF PARTIAL for the groups left out, with lock not applicable (no shared lock), design passed (14 of 14) and the bench open on its listed rows alone (11 of 15 items passed; packet, pause, core_reset and drr open).

The variants
------------

.. list-table:: Synthesis and placement of equal and changed functions
   :header-rows: 1

   * - RTL
     - function
     - cell area (um2), cells
     - worst slack, total after placement
   * - ca35d46
     - before
     - 4,903.1, 39,374
     - -29.9 ps, -2.26 ns
   * - ca35d46, p1 (group debt on one adder)
     - before
     - 4,889.2, 39,184
     - -63.6 ps, -10.6 ns
   * - ca35d46, p2 (``aux_queue`` written otherwise)
     - before
     - 4,850.8, 39,021
     - -97.7 ps, -34.4 ns
   * - r5-7-1's patch put on ca35d46
     - r5-7-1
     - 5,132.4, 41,478
     - not placed
   * - f765692
     - after
     - 4,946.8, 40,007
     - -48.3 ps, -15.8 ns
   * - f765692 with the group debt on one adder
     - after
     - 4,968.2, 40,222
     - -57.8 ps, -24.5 ns
   * - 51f1a31
     - after
     - 4,905.6, 39,603
     - -54.8 ps, -13.3 ns
   * - 51f1a31, p3 (``aux_queue`` written otherwise)
     - after
     - 4,902.8, 39,911
     - -100.3 ps, -79.0 ns
   * - 51f1a31 with the cancel in the cache select (not taken)
     - after
     - 5,009.9, 40,452
     - -111.0 ps, -96.2 ns

The flow's figures move far between RTL of one function. The synthesis (Yosys and ABC by module, with the macro's data taken as arriving at the start of the cycle) maps the four port schedulers of one netlist to 813 to 848 um2, and rewrites that change no function moved the partition's cell area by up to 52 um2 and the worst slack after placement by up to 68 ps at ca35d46. Over the samples above, ca35d46's function averages 4,881 um2 and the changed function 4,931 um2 (without the variant not taken), so the change costs about 50 um2 of cells on average, and 51f1a31's +2.5 um2 is a favourable draw of that spread. The three samples of ca35d46 give -29.9 to -97.7 ps and -2.3 to -34.4 ns, and the four of the change -48.3 to -100.3 ps and -13.3 to -79.0 ns. The worst slack of the change lies within the spread of ca35d46's own function. The total lies at the worse end of it, and its class-node part (the S2 paths from the queue macro through the cancel) is larger than the mean of ca35d46's three samples (-12.2 ns) in three of the four samples of the change (-14.0, -20.4 and -68.8 ns, against -11.0 ns), so the change does cost S2 paths some slack in the mean, but the difference cannot be told from one placement.

On the placed databases of ca35d46 and 51f1a31 the violating class-node endpoints start at the queue macro's read data, as at ca35d46, and none at the group macro, so the new group's S2 arithmetic from the group macro is not on the worst paths. The read addresses arrive within the spread of ca35d46's own samples (queue 1,022 to 1,102 ps, group 1,018 to 1,102 ps before; 1,000 to 1,031 ps and 1,021 to 1,086 ps after).

The variant that put the cancel into the cache's select (one select for the swap of a grant and of a cancelled grant) placed at -111.0 ps and -96.2 ns with 5,010 um2, so the cache keeps separate selects for a grant and a cancelled grant. A variant that cached a new group cancelled for its own debt, which keeps S2's debt check off the cache's select, was run in the bench alone: packet failed 59,260 checks on seed 4 against 57,721 (r5-7-1's first form showed the same), so a new group in debt gives the cache back to the class's old group.

The port model
--------------

The model takes r5-7-1's change, with the new-group test made outside the second cycle of any operation as the RTL makes it, and the check that after a cycle in which the port was ready and not picked the next choice finds its group. The twenty broken port models take the change beside their own, and a new one, ``port_pipeline_no_new_group``, never takes a new group and fails that check after 74 states. The broken models of a port that never loads and of a head that does not load on arrival are now caught first by the check after a free read cycle, so their expected errors in model/murphi/model.mk changed, as r5-7-1 found.

A check that an eligible port finds its group in a dropped load's second cycle, added to a copy of the model and not kept, fails after 3,032 states: a head for group 1 of class 1 reaches the port while it is ready and not picked, the port's choice of the next cycle is class 0, so no S1 reads group 1, and in the S2 of class 0's grant a head for class 1's cached group 0 loads group 0, which is dropped while class 1 chooses group 1. The same check fails on ca35d46's model after 13,587 states, by another trace. The cycle is the listed miss ``lane_idle_after_dropped_load``, which the change leaves open (design review R5-7a).

Not checked
-----------

- The change was not routed or signed off. The clock tree's repair was run on ca35d46 and 51f1a31 once each, and its figures may spread between equal functions as the placement's do.
- No netlist was simulated, and coverage and mutants were not run, since the bench fails on the debt cause.
- ``tests/run_bench.sh`` builds without ``--assert``, so the RTL's assertions were checked only by the runs with ``--assert`` listed above.
- The class-7 ECO's layout stage (``make part-eco``) was not run. Its RTL patch moves by offsets alone and applies without fuzz.
- The dropped_load phase does not judge a dropped load's second cycle, so the bench measures neither that cycle nor this change's effect on it.
- The design review row R5-7a was written by the author of the change, and no reviewer without a part in it has read the change.
- signoff/pending still names the removed row in the rows of ``lane_idle_after_dropped_load`` and of packet, and packet's row gives bench-9's 56,994 failed checks. Those rows were left as they are, since this run changes no row but the R5-7 row.

Decision
--------

Taken. The change mends R5-7 in the bench (0 lanes lost in 256 rounds against 256, both lists, seeds 1 to 4), with no run newly failing and the port model passing with the new check. 51f1a31's synthesized cell area is 2.5 um2 above ca35d46's, and the outline stays at 125.496 x 102.870 um (12,910 um2), within the goal of 13,000 um2. Its worst slack after placement, -54.8 ps, is 24.9 ps worse than ca35d46's -29.9 ps, more than the few picoseconds asked. Rewrites of ca35d46 that keep its function placed at -63.6 and -97.7 ps, so the difference lies within the flow's spread, and after the clock tree's repair the change meets setup at +9.5 ps against ca35d46's +6.7 ps, with hold met at both corners. The change's mean cost in cell area (about 50 um2 over the samples) and in S2 slack means that the margin to the outline's next step (cell area below 4,966 um2) and the slack are not secured by this one result. The next layout must confirm both. The R5-7 row leaves signoff/pending.

Review mend
-----------

An independent review of 9cd05de found that S2 gave the cache back to the class's old group after every grant of a new group that did not stay eligible, and after a grant cancelled for the new group's own debt, also when the old group was inactive (design review R5-7b). A new group whose first grant spends it and leaves it active is then chosen again in a new round of groups and is not cached, so the port is eligible and not ready two cycles after its pick. The unpicked_head phase never saw this, because its heads are one-cell packets whose new group always goes inactive (R5-7c).

b6356f9 registers ``s2_prefetch_valid`` from the other active groups alone, as for any choice, so S2 gives the cache back only while another group of the class is active, and the swap of a new group cancelled for its own debt takes the same flag. With no other group active the new group is the only one that the class can choose next, and it stays cached. The review proposed to swap only when the old group is S1's prefetch group. That rule loses a cycle in the same cases, whenever the class moves on to an active group that the cache does not hold, and it needs a compare of the two groups. The ECO's patch applies to the changed RTL without change and without fuzz.

The bench got a second run of the unpicked_head phase, spent_new_group, whose heads have three cells for a group that has not been granted since the core reset and four cells after that, so that every first grant spends its new group and leaves it active. It judges the lane of P0+6, the pick after the new group's S2. A three-cell packet charges class 1 once ahead of the rounds, since a class node also starts at zero and its first grant would spend the class. The port model takes the same rule, but it cannot reach the case, because every grant there spends its class: a port that another class made ready at the head's arrival turns to that class after the new group's grant, and that grant's S2 lets the class load its group ahead of need. No broken model was added for it.

What was run, all at 9cd05de (before) and b6356f9 with the bench of 6a05eb7 (after), at most three flow threads and two bench jobs:

- ``make part-synth PART_CORES=3`` and ``make part-place PART_CORES=3`` on b6356f9, with ``PART_WORK`` in a folder of its own under build/, the synthesis started at 15:12 UTC with 30.1 GB available and the placement at 15:15 UTC with 29.9 GB. ``make part-synth`` once more on 9cd05de, which gave the same netlist figures as above, and on eleven other forms of the mend and rewrites (``git archive`` copies with one file changed, below). The placement of the first form was stopped after its floorplan.
- ``BENCH_JOBS=2 SEED=N bash tests/run_bench.sh`` and ``make eco-rtl && DESIGN=designs/dqs_top_eco.json BENCH_JOBS=2 SEED=N bash tests/run_bench.sh`` for N = 1 to 4 on b6356f9 with the bench of 6a05eb7. The same bench on 9cd05de's RTL, and on that RTL with the ECO's patch, built alike outside the checkout with the plus arguments of both lists.
- ``make model MURPHI_THREADS=2`` and ``make model-selftest MURPHI_THREADS=2`` on 2e7bade, ``make xprop`` and ``make eco-xprop``.
- ``signoff run signoff/dqs_part.toml --only lock,design,bench -j 2 --out build/signoff/chk_part2`` with this record's documents. It ends SIGNOFF PARTIAL for the groups left out, with lock not applicable, design passed (14 of 14) and the bench open on its listed rows alone (11 of 15 items passed; packet, pause, core_reset and drr open).

.. list-table::
   :header-rows: 1

   * - figure
     - before (9cd05de)
     - after (b6356f9)
   * - synthesized cells and cell area of ``dqs_part``
     - 39,603 cells, 4,905.6 um2
     - 40,053 cells, 4,936.3 um2
   * - outline at 52% utilization
     - 125.496 x 102.870 um (12,910 um2)
     - 125.712 x 103.140 um (12,966 um2)
   * - worst slack and total after detailed placement
     - -54.8 ps, -13.3 ns
     - -62.6 ps, -27.4 ns
   * - ``spent_new_group_lost_lanes`` (packet), both lists, seeds 1 to 4
     - 256 in 256 rounds
     - 0 in 256 rounds
   * - ``unpicked_head_lost_lanes``, ``dropped_load_lost_lanes``, ``lock_end_lost_lanes`` (packet)
     - 0, 0, 0
     - 0, 0, 0
   * - packet, failed checks, main list, seeds 1 to 4
     - 56,975, 61,705, 62,754, 57,978
     - 56,718, 61,448, 62,497, 57,721
   * - packet, failed checks, ECO's list, seeds 1 to 4
     - 55,122, 62,028, 60,563, 57,360
     - 54,865, 61,771, 60,306, 57,103
   * - pause, core_reset and drr, failed checks, seeds 1 to 4
     - as in Results above
     - the same
   * - runs passing, main list and ECO's list, seeds 1 to 4
     - 8 of 12 on each, every seed
     - 8 of 12 on each, every seed, the same runs
   * - port model
     - 1,620,456 states
     - 1,518,530 states, no error, 162 s on two threads; 22 of 22 broken models report their errors
   * - ``make xprop``, ``make eco-xprop``
     - 
     - pass, pass

Before the mend every counted round of spent_new_group loses its lane, 257 more failed checks of packet with the phase's own verdict. After it the packet counts equal those of 51f1a31 with the old bench, on every seed of both lists, and packet, pause, core_reset and drr fail on the debt cause alone. The broken port model of a head that does not load on arrival is now caught first by the check of a head applied with the load of another group, so its expected error in model/murphi/model.mk changed.

.. list-table:: Synthesized cell area of the forms of the mend
   :header-rows: 1

   * - RTL
     - function
     - cells, cell area (um2)
   * - 9cd05de, and with the operands of ``s2_prefetch_valid`` exchanged
     - before
     - 39,603, 4,905.6 (both)
   * - the review's rule, the compare in S1
     - review's rule
     - 40,934, 5,065.6
   * - the review's rule, the compare in S2
     - review's rule
     - 40,750, 5,021.0
   * - the old group's active bit as the flag, in S1
     - old group active
     - 41,058, 5,071.7
   * - the old group's active bit as the flag, in S1, without the cancel's term
     - old group active, cancel not
     - 41,021, 5,067.6
   * - the old group's active bit as the flag, in S2
     - old group active
     - 40,440, 4,998.6
   * - b6356f9's flag without the cancel's term
     - grants mended, cancel not
     - 40,179, 4,971.6
   * - the cancel's term alone
     - cancel mended, grants not
     - 39,613, 4,931.5
   * - b6356f9's rule with the flag as a third term of the new group's cancel select
     - after
     - 40,835, 5,041.5
   * - b6356f9 (the flag outside the cancel select's two terms)
     - after
     - 40,053, 4,936.3
   * - b6356f9 with the cancel select written as a multiplexer
     - after
     - 40,834, 5,063.8

The three codings of b6356f9's function span 4,936.3 to 5,063.8 um2, a spread of 128 um2, far wider than the 52 um2 found above for rewrites of ca35d46, and every form that changes the function costs 26 to 166 um2 over 9cd05de. The committed coding is the smallest draw. The three codings average 5,013.9 um2, 108 um2 over 9cd05de, so b6356f9's +30.7 um2 is a favourable draw, as 51f1a31's was. A rewrite that yosys reduces to the same cells gives the same netlist (the exchanged operands, and the flag moved within the third-term form).

The outline's next step lies at about 4,922 um2 of cells, not at the 4,966 um2 given in the decision above. The core width is the root of the core area over the aspect ratio of 0.816, rounded up to four sites, so it passes 123.336 um once the cells pass 4,922 um2 with the 1,532.2 um2 of macros. The height is taken from the width before that rounding and passes 100.710 um at 4,931 um2. b6356f9's 4,936.3 um2 therefore moves the outline one step in each direction, to 12,966 um2, still within the goal of 13,000 um2 but no longer the outline of part-route-10.

The worst slack after placement, -62.6 ps, is 7.8 ps worse than 51f1a31's and lies within the spread of -29.9 to -111.0 ps that equal and near-equal functions gave above. The total, -27.4 ns, is twice 51f1a31's, within the spread as well. The placement was not repaired, and the clock tree was not built.

Not checked in this step:

- The clock tree's repair, the route and the sign-off of b6356f9, and the top on a partition of the new outline. After 16:10 UTC no flow stage was run.
- A new group cancelled for its own debt. No phase reaches it, and neither does the port model, which has no debt.
- The case left open by both rules, a new group after whose grant the class moves on to an active group that the cache does not hold. The bench does not count it, and it has no row in signoff/pending.
- A bench build with Verilator's ``--assert``.
