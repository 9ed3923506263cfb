Bench 9: the lane pick that keeps a port's two-cycle cadence
============================================================

An unshaped, backlogged port beside three shaped ports of its partition got a third of a cell per cycle. With ports 4, 6 and 7 at ``SHAPE_RATE`` 21845 and ``SHAPE_BURST`` 0 the partition's picks repeated every three cycles: no port, ports 4 and 7, ports 5 and 6. Port 5 was ready again two cycles after its pick, but the pointer, left one past port 6, reached ports 7 and 4 first, so both lanes went to them and port 5 waited a cycle. Each such cycle cost port 5 a pick of its two-cycle cadence, and how often it happened depended on the shapers' phase.

The lane pick now takes the ready ports that were picked two cycles before ahead of the round robin (8c15ba6). At most two ports were picked two cycles before, so they never take a lane from each other, and a port that was picked in neither of the two previous cycles still gets a lane within two cycles.

What changed in the testbench
-----------------------------

- egress has a new phase, the unshaped port beside shaped ports: the issue's two settings on partition 1 and three random settings from the run's seed, 6,000 cycles counted after 1,000 of warm-up. It fails when the unshaped port gets less than 0.5 cells per cycle, less one cell for the ends of the window, or when a shaped port falls more than 0.002 below its rate (0367867).
- The packet run's unpicked_head and dropped_load phases are set up again for the new order. Port 4j, picked in P0, now goes first in P0+2, so both phases found no rounds with the new pick (design review R7-3). unpicked_head now releases ports 4j+1 and 4j+2 for P0+1 and the class-2 pause of port 4j for P0+3, with the class-1 head leaving the event stage in P0+3, when ports 4j+1 and 4j+2 take both lanes. dropped_load holds ports 4j+1 and 4j+2 until P3 and class 0 of port 4j until P5 (33af266).
- ``tests/run_bench.sh`` takes ``SEED`` and ``BENCH_JOBS``, with the defaults of before.

What was run
------------

``BENCH_JOBS=3 bash tests/run_bench.sh`` and, after ``make eco-rtl``, ``DESIGN=designs/dqs_top_eco.json BENCH_JOBS=3 bash tests/run_bench.sh`` at 1aaeb30, seed 1. The new egress phase was run on seeds 1 to 3 with the lane pick of 7d9678c and of 3ec7c3e, and the two packet phases on seeds 1 to 4 of both lists at 33af266.

.. list-table::
   :header-rows: 1

   * - figure
     - before (7d9678c, former pick)
     - after (1aaeb30)
   * - unshaped port beside ports at a third, seeds 1 to 3
     - 0.3333
     - 0.5000
   * - unshaped port beside ports at 27806, 21581 and 5890, seeds 1 to 3
     - 0.4520 to 0.4523
     - 0.5000
   * - unshaped port, three random settings on each of seeds 1 to 3
     - 0.4477 to 0.4857
     - 0.5000
   * - unpicked_head_lost_lanes (packet), seeds 1 to 4, both lists
     - 256 in 256 rounds (phase as before)
     - 256 in 256 rounds (phase set up again)
   * - dropped_load_lost_lanes (packet), seeds 1 to 4, both lists
     - 0 in 124 rounds (phase as before)
     - 0 in 124 rounds (phase set up again)
   * - random_heads_idle_lanes (events), seed 1
     - 2 (4 on the ECO's list)
     - 0 on both lists
   * - packet mode at the reset quanta, six-cell and 36-cell frames
     - 7.152 and 6.055 grants per cycle
     - 7.141 and 6.056
   * - runs passing, main list and ECO's list
     - 7 of 12 and 7 of 12
     - 8 of 12 and 8 of 12

Main list: workload (6.800 G cells/s), latency (8 cycles), fairness, events, order, axi_reset, registers and egress pass. packet (56,994 checks), pause (1,006), core_reset (712) and drr (635) fail on the debt cause, as listed in signoff/pending. On the ECO's list class7 and events pass, and packet (56,192), pause (1,006), core_reset (602) and drr (635) fail.

What was not checked
--------------------

- The new phase judges a 6,000-cycle average, so a port that loses a pick and gains one elsewhere passes. It covers cell mode with one group per class, no class 7, no pause and plentiful credit. Random shaped rates stay below 0.5 cells per cycle.
- The random_heads phase finds fewer idle lanes with the new pick, but the limit that it measures is not mended. unpicked_head still loses a lane in every round. Both packet phases depend on the lane pick's order and fail loudly with no rounds if it changes.
- A port that is not ready in a random fifth of the cycles now gets a smaller share beside two unshaped ports than with the former pick (0.40 against 0.43 cells per cycle in the seventh design review's model). No stated rule covers it.
