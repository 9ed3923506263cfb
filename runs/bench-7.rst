Bench 7: lanes lost to group loads, and the loads around a lock
===============================================================

The port scheduler writes its group cache through, a head event loads its own group, and the choice takes the loaded node in the load's second cycle. The design review's fifth review entered seven findings on this change (R5-1 to R5-7). Three of them are ways in which a chosen group leaves the cache with nothing to bring it back, which would stop the port, and two are lost cycles that leave a lane idle beside an eligible port. No run aimed at most of them.

The idle-lane rule of the checker skipped every port that had a status event in the last 32 cycles, so that its event buffer was empty and its group cache had settled. The rule dates from the first testbench. The specification now gives fixed event times (Events): a head on the pins in cycle t counts for the picks from t+4, its load runs beside it, and only a correction can hold the port back, from the pick of t+4 alone. We therefore judge every port in every cycle. A head's cells count from the first pick that sees them, that pick is skipped after a correction, and a port with a profile write or a node read under way is skipped until the access is done, since the specification holds it back then (Grant loop). Each idle-lane line now says whether the port had waited since its locked packet's last cell or was at the first pick that sees a head event. With the old rule a port that got events every few cycles was never judged, so the waits of R5-4 (another queue of the port had an event) and of R5-7 (always) could not fail.

Added phases
------------

.. list-table::
   :header-rows: 1

   * - finding
     - run and phase
     - input
     - check
   * - R5-1
     - ``events``, heads in a lock
     - eight ports in packet mode. Queue 0 of class 3 group 0 sends frames of 9 to 16 cells at a group quantum of 16 cells, so the group is often spent under the lock. Once the lock shows on the pins, six heads follow in random order, for groups 1 and 2 of class 3, groups 0 and 2 of class 5 and groups 1 and 3 of class 7. 24 rounds a port.
     - every cell commanded within 600 cycles of each round, and the per-command checks; the model must see heads for another group of a spent locked class and for other classes during a lock
   * - R5-2
     - ``events``, first cells
     - the same ports, groups 0 and 1 of class 0 with four queues each, frames of 1 to 4 cells at the reset group quantum of four cells, 1,500 cycles
     - every cell commanded by the drain, and the per-command checks; the model must see first cells of locked packets that spend their group while another group of the class is eligible
   * - R5-3
     - ``events``, long frames
     - the same ports, groups 0 to 2 of class 0 with one queue each. A queue gets its next frame a few cycles after the last has gone, of 5 to 7 cells (longer than the group quantum) when the group's deficit allows it without debt, else shorter. 1,500 cycles.
     - every cell commanded by the drain, and the per-command checks; the model must see locked packets after which the class's choice is not the next active group after the locked one, and some after which only a new round finds a group
   * - R5-4
     - ``packet``, lock end
     - partition 0. Port 0 in packet mode holds one queue in each group of class 0, frames of 1 to 4 cells, quanta 255, so its group goes empty at each packet's end while another waits. Ports 1 to 3 keep the partition busy with one-cell packets in one group. 1,500 cycles.
     - fails while a lane is lost; no choice in debt (the model counts them)
   * - R5-7
     - ``packet``, unpicked head
     - in each partition, port 4j serves a long packet of class 2 and ports 4j+1 and 4j+2 one-cell packets of class 0. Pauses on the pins make port 4j take a single cell of class 0 alone in pick P0, so its class pointer stops on class 1, and release the other two for P0+2, where they take both lanes ahead of it. A head for a group of class 1 that the class does not hold leaves ``dqs_evt_in`` in P0+2. 64 rounds.
     - fails while a lane is lost; a round counts only when the pins show port 4j alone in P0 and left out of P0+2

The ports in packet mode run at queue and class quanta of 255 and get no frame longer than its group can take without debt, and the other ports serve cells in cell mode, which leaves no debt. The debt fault of packet mode (a choice in debt cancelled in S2) therefore cannot enter the phases, and the two measuring phases fail if the model counts a choice in debt. The idle-lane rule is off in the three phases of ``events``, because each of their packet ends is the wait of R5-4, which the packet run measures. The sign-off command takes at most twelve bench runs, so all phases went into existing runs, at their ends, where the earlier phases' figures do not depend on them.

Results
-------

What was run: ``bash tests/run_bench.sh`` (seed 1) and every run of the main list with ``+seed=1`` and ``+seed=2``, before on 0e1e369 and after on these commits. The ECO's list was run the same way after ``make eco-rtl``, with the bench of 0e1e369 and the new one.

.. list-table:: Verdicts, main list (checks failed on seeds 1 and 2)
   :header-rows: 1

   * - run
     - 0e1e369
     - new bench
   * - workload, latency, fairness, order, axi_reset, registers, egress
     - pass
     - pass
   * - events
     - pass
     - pass, with the three new phases
   * - packet
     - 30,818 and 26,702
     - 62,376 and 57,867
   * - pause
     - 1,095 and 651
     - 1,403 and 924
   * - core_reset
     - 68 and 28
     - 1,338 and 1,294
   * - drr
     - 108 and 101
     - 683 and 767

On the ECO's list the same runs pass and fail, except class7, which passed and now fails with 752 and 704 checks on idle lanes.

.. list-table:: Figures, seed 1 (seed 2)
   :header-rows: 1

   * - figure
     - 0e1e369
     - new bench
   * - ``packet_idle_lanes_per_1000_cycles``
     - 481.0 (459.7)
     - 1231.0 (1189.6)
   * - pause ``idle_lanes_per_1000_cycles``
     - 4.0 (6.7)
     - 202.8 (202.8)
   * - ``lock_end_lost_lanes``
     - 
     - 139 after 169 locked packets (147 after 170)
   * - ``unpicked_head_lost_lanes``
     - 
     - 256 in 256 rounds (256)

Lines from the packet run on seed 1::

  FIGURE lock_end_lost_lanes 139
  lock_end: lanes lost 139 after a locked packet, 0 at a head's first pick, 0 other, with 169 locked packets on port 0
  BENCH FAIL cycle 29088: lock_end: 139 lanes idle beside a port waiting for its group after a locked packet
  FIGURE unpicked_head_lost_lanes 256
  unpicked_head: lanes lost 0 after a locked packet, 256 at a head's first pick, 0 other, with 256 rounds with port 4j picked alone and then left out beside ports 4j+1 and 4j+2
  BENCH FAIL cycle 31572: unpicked_head: 256 lanes idle beside a port whose choice a head event moved to a group that it does not hold

In the lock-end phase 131 of the lanes fall in the first cycle of the wait (two picks after the last cell) and 8 in the third, and the probe below finds no other cause. The unpicked-head phase loses exactly one lane in every round, at P0+3.

The three phases of ``events`` pass on both seeds and both lists. On seed 1 the model saw 179 heads for another group of a spent locked class, 182 of an unspent one and 717 for other classes, 200 first cells that spent their group beside an eligible group, and 25 locked packets after which the choice was not the next active group (916 after which only a new round found one). Copies of ``dqs_port_sched`` outside the repository with one change each show that the phases fail on the faults:

.. list-table::
   :header-rows: 1

   * - change
     - events on seed 1
   * - a load is installed in the locked class when its DRR choice is the loaded group (R5-1, reading b)
     - commands for queues with no visible cell from cycle 19442, 97 checks; packet stops at the watchdog
   * - the swap is barred by the lock flop instead of the lock set in that S2 (R5-2)
     - all eight ports stall in the first phase, 105 and 387 cells never commanded
   * - the load ahead of need fetches the next active group after the cached one (R5-3)
     - four ports stall, 51, 209 and 276 cells never commanded in the three phases
   * - a port is held back from the lane pick in the cycle in which a head arrives (one fix that R5-7 proposes)
     - ``unpicked_head_lost_lanes`` 0 in 256 rounds, so the R5-7 check passes on a design that loads in E; ``lock_end_lost_lanes`` 146

Causes of the idle lanes
------------------------

We traced every idle lane that the new rule flags with a probe of ``ready``, ``picked``, the cancel in S2 and the choice's cache hit of each port scheduler, in a copy of the bench outside the repository. No cell-mode run flags a lane. In the packet-mode runs every lane has one of four causes:

.. list-table:: Lanes idle beside an eligible port, seed 1 (seed 2)
   :header-rows: 1

   * - run
     - debt fault
     - wait since a locked packet's last cell
     - head meets a ready, unpicked port
     - wait after an ordinary grant
   * - packet
     - 31,900 (31,614)
     - 517 (549)
     - 252 (252)
     - 0 (0)
   * - pause
     - 306 (273)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - core_reset
     - 681 (707)
     - 355 (337)
     - 1 (0)
     - 37 (26)
   * - drr
     - 661 (741)
     - 22 (26)
     - 0 (0)
     - 0 (0)
   * - class7, ECO's list
     - 0 (0)
     - 711 (674)
     - 2 (1)
     - 16 (9)

The probe was built before the last change to the unpicked-head phase, so the packet row counts 252 of its lanes. Debt covers a cancelled choice, a lane taken by a cancelled choice and the group wait that follows a cancel. Of the lanes after a locked packet on the main list, seed 1, 816 fall in the first cycle of the wait, 45 in the second and 33 later. The longer waits come while head events for the port arrive every second cycle, and the longest lasts 7 picks (core_reset, seed 2). class7 has no debt, since its packets stay within its quanta, and all but 18 of its lanes on seed 1 (10 on seed 2) are the wait of R5-4.

The last column is a cause outside R5-1 to R5-7 and the debt fault. The port is picked every second cycle, head events for it arrive in the other cycles, and its next choice needs the group of another class than the one just served. The load ahead of need finds no cycle that is neither an S1 nor an E, so the port is not ready for one or two picks. None of R5-1 to R5-7 names this case. In core_reset on seed 1 one such wait on port 0 lasted 19 picks (1372 to 1390), after two cancelled choices, while heads for classes 4 and 5 arrived every second cycle. Events allows a load ahead of need in E+1 when no grant's S2 takes it, so this wait is longer than Events implies. The RTL's ``load_classes`` bars the class of a load in its second cycle, which may be the reason. That was read from the RTL after the run and not tried.

Weaknesses and what was not run
-------------------------------

- The checker sorts an idle lane by its time alone. Outside the five phases, a lane after a locked packet can be the debt fault, and only the probe, which is not kept, tells them apart.
- The first pick that sees a correction is skipped, whether or not the port was ready when the correction arrived. Pause steady for 20 cycles, egress credit steady for 16, no word-credit shortage and 300 cycles after ready still gate the rule as before.
- The three phases of ``events`` check stalls and the per-command checks, not lost lanes, and their cases come from the seed. The R5-3 case of a choice past the next active group is reached 12 to 25 times a run.
- The unpicked-head phase depends on the lane pick passing over port 4j in P0+2. A round that does not show this on the pins is not counted, and the check fails only when no round counts.
- The new phases take about 1 s in each of packet and events. On a machine loaded by other runs packet took 4.4 to 5.4 s and events 3.3 to 5.5 s.
- Not run: gate-level simulation, coverage, mutants of the sign-off command, ``make model`` and ``make signoff``. Seeds 3 and 4 were not run.

dropped_load phase
------------------

The packet run now ends with a phase that builds the port model's trace of a dropped load (run model-3) on port 4j of every partition, with a cell of class 2 held by a pause in place of the trace's first head of queue 0x28, queue 0x29 for its second head, and pauses of ports 4j+1 and 4j+2 that leave port 4j alone to take a lane in cycle 9 of the trace, where it is eligible and not ready. A round counts only when the pins show the planned heads and picks after a grant of queue 0x29 that left class 1 holding group 1, and the phase fails on a lane lost in that cycle, on a choice in debt and when no round counts. On seeds 1 and 2 it reports ``FIGURE dropped_load_lost_lanes 124``, one lane in each of the 124 rounds that counted (the first round after its reset cannot count), so packet fails 62,501 checks on seed 1 and 57,992 on seed 2, while a copy of ``dqs_port_sched`` outside the repository whose class may load ahead of need in the second cycle of a dropped load loses no lane in the same 124 rounds.

By reasoning, not run: outside the dropped_load phase the idle-lane rule counts a port as eligible in the cycle after a head's own load, the cycle in which its load ahead of need can only just start (the read port went to the S1 read and then to the head's load). The specification does not list that cycle as a limit, so the rule may flag a lane there that the design's stated rules allow. The dropped_load phase keeps that cycle out of its count by filling both lanes.

Override check and head loads
-----------------------------

The class7 run locks port 5 three times on a 12-cell packet of queue 0x538, adds two packets of class 7 once two cells of it have been executed, and requires the port's next grant after the packet's last cell to be of class 7. The check did not ask whether class 7's head events had reached the port by the pick of that grant. When the heads arrive after the last cell, the check judges a grant that the override does not bind (the failure of debt-6), or it passes without judging anything when the port happens to pick class 7.

The checker now decides, as the grant reaches the pins, whether class 7 was waiting at its pick. It counts class 7's cells as the idle-lane rule counts a port's cells: a head's cells from the first pick that sees the head, four cycles after the head is on the pins (Events), less every cell commanded by an earlier pick. A grant is judged when such a cell exists, class 7 has been unpaused for 12 cycles and partition 1 never ran short of word credit, since only then does the pick lie four cycles before the pins. The run prints ``FIGURE class7_lock_end_grants_judged`` and fails when no grant is judged. The stimulus is unchanged, and on the ECO's list the run judges 3 of 3 grants on seed 1 and fails the same 752 checks as before, all of them idle lanes.

A first version took class 7's state from the model at the pick. On a design that serves other classes where the model serves class 7, the model runs out of class-7 cells early, and that version judged none of the three rounds of the second input below and one of the first. The count from the pins does not depend on the model. The check was seen to fail on three inputs built outside the repository:

.. list-table::
   :header-rows: 1

   * - input, class7 on seed 1
     - judged
     - result
   * - the frozen RTL with the model's override (``+test=class7 +class7_override``)
     - 3
     - fails three times, "port 5 granted queue 0x520 after the locked packet with class 7 waiting" (cycle 2282), 0x541 (2463) and 0x549 (2674), beside 440 missed override grants
   * - the ECO's ``dqs_port_sched`` with class 7 kept out of the class choice for seven cycles after any lock drops
     - 3
     - fails three times, "port 5 granted queue 0x521 after the locked packet with class 7 waiting" (cycle 2268), 0x549 (2510) and 0x521 (2694)
   * - the ECO's RTL, with class 7's packets added to port 5 only after the packet's last cell
     - 0
     - fails, "no grant after port 5's locked packet was picked with class 7 waiting". The check before this change fails three times on this input, for queues 0x540, 0x541 and 0x540 of class 2 (cycles 2334, 2488 and 2752), the grants that the new check leaves unjudged

By reasoning, the dropped_load section above left open whether the idle-lane rule flags lanes that the specification allows in the cycle after a head's own load. The checker now counts those lanes apart. For a judged pick P, the port was picked in P-2 and a head event for it left ``dqs_evt_in`` in P-2 or P-1. The read port then went to the S1 read in P-2 and to the head's load in the S2 of P-1, and a load ahead of need for another group can start in P at the earliest. On the pins the head is nine or eight cycles before the judged lanes and the port's last command two. The count is printed as ``FIGURE head_load_lost_lanes`` in every run in which the rule is armed, beside the part of it that also follows a locked packet's last cell.

.. list-table:: Idle lanes in the cycle after a head's own load, seed 1 (after a locked packet's last cell, of all idle lanes)
   :header-rows: 1

   * - run
     - main list
     - ECO's list
   * - packet
     - 337 (321, of 32,797)
     - 334 (315, of 32,917)
   * - pause
     - 5 (0, of 306)
     - 5 (0, of 306)
   * - core_reset
     - 306 (234, of 1,074)
     - 299 (243, of 1,162)
   * - drr
     - 0 (of 683)
     - 0 (of 683)
   * - class7
     - 365 (357, of 681), run by hand, since the main list has no class7
     - 389 (380, of 729)

The specification holds a port back from the lane pick only for a correction, a profile write or a node read, and it does not allow that cycle as a hold. Events gives the read port to the load of an arriving head before a load ahead of need. Grant loop starts a load ahead of need in the next cycle in which the read port is free and makes the port ready only when its choice's group is cached or loaded in that cycle, so the port cannot be ready in P. Grant loop states the resulting wait as a limit of the present design and a listed miss: a port picked every second cycle whose heads' own loads take the other cycles waits one pick or more for a load ahead of need in another class (row lane_idle_load_starved). A single head whose load takes the S2 between two picks is the shortest case of that rule, and the specification does not name it separately. The lanes after a locked packet's last cell fall two cycles after the pick of that cell, the first cycle of the wait of one to three cycles that Grant loop states after a locked packet whether or not a head arrives (row lane_idle_after_locked_packet). The rule is therefore kept, and these lanes are counted as the design's.

The figure counts lanes in that cycle, not lanes that the head's load caused. The probe described above traced every idle lane of pause to the debt cause, so pause's 5 lanes are debt lanes that fall in that cycle, and lanes of the other runs can have other causes as well.

.. list-table:: Checks failed, seed 1, before (7232088) and after
   :header-rows: 1

   * - run
     - main list, before
     - main list, after
     - ECO's list, before
     - ECO's list, after
   * - packet
     - 62,501
     - 62,501
     - 61,301
     - 61,301
   * - pause
     - 1,403
     - 1,403
     - 1,403
     - 1,403
   * - core_reset
     - 1,338
     - 1,338
     - 1,417
     - 1,417
   * - drr
     - 683
     - 683
     - 683
     - 683
   * - class7
     - 710 (by hand)
     - 710 (by hand)
     - 752
     - 752, with ``class7_lock_end_grants_judged`` 3
   * - workload, latency, fairness, events, order, axi_reset, registers, egress
     - pass
     - pass
     - pass
     - pass

Not run: seeds 2 to 4, gate-level simulation and ``make signoff``. The lock rounds judge at most three grants a run. The credit rounds of ports 2 and 6 still require class 7 first without checking that class 7 waits at the pick, although their packets are added 100 cycles before the credit returns.
