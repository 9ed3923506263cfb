Bench 6: the first burst of a shaper after an idle time
=======================================================

Each port's shaper is a token bucket that gains ``SHAPE_RATE`` / 65536 cells in every cycle and is clamped at its depth (``SHAPE_BURST``, used as at least 4). In the RTL of fe7769a the clamp stood above the depth by the picks that the last three ``port_ok`` values allowed. A port that idles with credit keeps ``port_ok`` high without being picked, so its bucket filled to the depth plus two, and the first burst after the idle time was two cells too long. 0702a6d clamps at the depth alone. The egress run shaped only ports that were backlogged from the start, whose buckets never fill, and the checker let its token model fall to -4.0, so the bench passed on both commits (seeds 1 and 2 on fe7769a).

We added a third phase to the egress run. After another core reset, ports 0 and 9 get ``SHAPE_BURST`` 0 (depth 4), ports 5 and 14 get 16 and ports 3 and 10 get 40, all at ``SHAPE_RATE`` 2000 (0.0305 cells per cycle), with 64 egress places, no QM turnaround and ample word credit. Every partition holds one or two of these ports. The ports idle for 3,000 cycles, which fills a bucket of 40 even from empty. Each then holds two packets of 1 to 8 cells in eight queues (classes 0 to 3, group 0), and for 600 cycles the checker judges every command of the port from its first one:

- The n-th command, on the pins in cycle c(n), must satisfy n <= D + R / 65536 x (c(n) - c(1) + 1), with D the depth as used and R the rate.
- The bucket stays at its depth until the first grant is charged and only gains its rate after that, so this bound holds for the first burst and for every command after it.
- A pick needs a whole token beyond the picks in flight (specification, Credits and flags), and the rate is an exact 16-bit fraction, so no token of rounding is allowed. With one token allowed, the faulty 18 commands at depth 16 would have passed against 18.07.

All the commands take the bypass, so their pin cycles are their pick cycles plus 4, and the bound can be taken from the pins. The flag of a pick reads the counters of 6 cycles before its command is on the pins, so the design stays five to six cycles' rate inside the bound. The mended design comes within 0.184 cells of it, or six cycles at this rate. At depth 40 the mended first burst is 42 commands in 83 cycles, because the rate adds 2.53 cells during the burst. A limit of the depth alone would therefore fail the mended design. The run prints each port's first burst (its commands up to the first gap of more than 2 cycles), the largest excess over the bound as ``FIGURE shaper_burst_excess_cells``, and the lowest level of the token model as ``FIGURE shaper_lowest_model_tokens``.

The checker's own token check (``commanded beyond its shaper``) is tightened too. The design charges a grant at its take and never goes below zero tokens. Without a FIFO backlog the model charges the grant one cycle later, at the pins, so its bucket is the design's one cycle late, clamps included. It may then lie below zero only by one cycle's rate, to allow for the order of rate, clamp and charge within a cycle, which the specification does not give. The limit is therefore minus one cycle's rate in a partition that has never run short of word credit. Once words have waited in the FIFO, grants of the port can still be in it when the model's bucket clamps, and their tokens are lost to the model. At most five words wait, and when they come from consecutive open relay cycles a port holds at most every second one, which -4.0 covers. Held picks can leave closed relay cycles between the waiting words, and the specification then gives no firm count, so the old limit is kept unchanged in that case.

Results
-------

.. list-table:: Egress run, seed 1 (seed 2 gives the same figures)
   :header-rows: 1

   * - figure
     - RTL of fe7769a
     - RTL of 0702a6d
   * - first burst at depth 4 (ports 0 and 9)
     - 6 commands in 11 cycles (bound 4.34)
     - 4 commands in 7 cycles (bound 4.21)
   * - first burst at depth 16 (ports 5 and 14)
     - 18 commands in 35 cycles (bound 17.07)
     - 16 commands in 31 cycles (bound 16.95)
   * - first burst at depth 40 (ports 3 and 10)
     - 44 commands in 87 cycles (bound 42.66)
     - 42 commands in 83 cycles (bound 42.53)
   * - commands in the 592 cycles from the first, depths 4, 16 and 40
     - 23, 35, 59
     - 21, 33, 57
   * - largest excess over the bound
     - +1.816 cells
     - -0.184 cells
   * - lowest level of the token model
     - -1.847
     - +0.153
   * - verdict
     - 231 checks failed
     - pass, 1.2 s (0.6 s before the phase)

With the first commit alone, where the token check still allowed -4.0, the egress run on fe7769a failed on the burst bound only (108 checks). The earlier phases gave 0.3902 cells per cycle at every depth on both commits. The first lines on fe7769a with both checks:

.. code-block:: text

   BENCH FAIL cycle 9163: port 0 commanded beyond its shaper (rate 2000 burst 4, -0.756 tokens left in the model)
   BENCH FAIL cycle 9163: port 0 sent 5 commands in the 9 cycles after an idle time, bound 4.27 (rate 2000 depth 4)
   BENCH FAIL cycle 9189: port 5 sent 18 commands in the 35 cycles after an idle time, bound 17.07 (rate 2000 depth 16)
   BENCH FAIL cycle 9239: port 3 sent 43 commands in the 85 cycles after an idle time, bound 42.59 (rate 2000 depth 40)

Ports 9, 14 and 10 fail in the same cycles as ports 0, 5 and 3.

.. list-table:: All runs on 0702a6d with this bench
   :header-rows: 1

   * - run
     - seed 1
     - seed 2
   * - workload, latency, fairness, events, order, axi_reset, registers, egress
     - pass
     - pass
   * - packet, pause, core_reset, drr
     - fail with 30,818, 1,095, 68 and 108 checks
     - fail with 26,702, 651, 28 and 101 checks

These counts are the same as those of the bench before this change on both seeds. The tighter token check also passes in registers, the only other run in which the checker judges a shaped port (port 9 at ``SHAPE_RATE`` 0x2000).

What was run: ``bash tests/run_bench.sh`` on 0702a6d before and after the change, and every run of the main list started with ``+seed=2`` on both benches. The egress run was also run on seeds 1 and 2 with rtl/ checked out from fe7769a, with this bench and with the bench before it. The ECO's list (``DESIGN=designs/dqs_top_eco.json`` after ``make eco-rtl``), whose registers run holds the tightened token check, was not run, and neither was the sign-off command's bench check. No seed above 2 was run.

Weaknesses seen and not mended:

- No run shapes a port in a partition that runs short of word credit, so the token check's limit of -4.0 is never judged. The reasoning for it assumes that the port's grants in the FIFO come from consecutive open relay cycles, but held picks can leave closed cycles between them.
- The burst bound is judged from a full bucket only, at one rate and with every command in the bypass. A bucket that refills partly between bursts is judged by the token check alone.
- The token model starts every shaper at its depth, while the design starts it anywhere from zero to its depth, so the token check is lenient until the first time the design's bucket fills.
