Top route 14: the one-FIFO-a-channel top with timing met
========================================================

top-route-13 rebuilt the top with one command FIFO to a channel and the cells' slew limit on the whole design. Its route was clean, but sign-off found setup -58.0 ps in u_regs, hold -16.1 ps at FF in the shapers, port skew of 68.4 ps and 11 slew pins. Its repair stage had 338 slew misses to mend (worst 431 ps), added 674 cells and routed 2,399 nets again, all judged on the stage's placement estimate. Two causes were found in its data before this run.

- Slew estimate. The flow's repair after global routing had mended every slew miss on the global route's estimate, and the routed top's extraction then found 338. On the same pins the estimate read 19% lower on average and up to 45% lower (a session that estimated the grt database of top-route-13 and read the slew at each of the 338 pins). The repair after global routing now works to a 25% margin below the limit (``TOP_GRT_SLEW_MARGIN``, set in the route stage's hook, so placement keeps its own repair).
- Clock branch. The hold misses at FF were captured through ``clknet_2_1_0_clk_regs``, whose capacitance went from 36.0 to 54.3 fF in the repair stage, since the far-sink step hung a new leaf buffer 88 um away on that branch. The capture clock of ``g_shaper[6]`` arrived 139 ps after the launch. We took smaller sink clusters in the tree (``CTS_CLUSTER_SIZE`` 15, ``CTS_CLUSTER_DIAMETER`` 25 um, against the builder's own choice of 30 and 50 um) to shorten the leaves, so that fewer sinks would need that step.

What was run: a clone of b0fee6b with the three setting changes (now commit bd9325a, whose files give the same stage checksums), on the partition views of part-route-6 and the GDS of part-repair-9: ``make top-cts THREADS=4`` (3.5 min, from top-route-13's placement), ``make top-final THREADS=6`` (76 min), ``make top-repair THREADS=4`` (26 min), then ``signoff run signoff/dqs_top.toml -j 6`` (top-signoff-11) and ``make flat-timing`` (flat-timing-8). The database was then copied into the main build, and the sign-off run was repeated there with ``--record``.

.. code-block:: text

   [INFO RSZ-0034] Found 260 slew violations.        (repair after global routing, 25% margin)
   [INFO RSZ-0038] Inserted 213 buffers in 118 nets.
   [INFO DRT-0199]   Number of violations = 34.      (route, after pass 3)
   detailed route: 9 nets routed, 0 rerouted beside the changed cells, 23397 held, 0 violations in 72 s
   before max slew: 5 pins over the limit, worst 376.3 ps against 320.0 ps      (repair stage)
   changes: 169 cells added, 10 resized, 0 removed, 0 moved, 341 nets with other pins, 363 touched nets, 194 wires removed
   extracted slow setup: worst -2.6 ps, total -2.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-13, top-signoff-10
     - top-route-14, top-signoff-11
   * - slew misses before the repair stage
     - 338 pins, worst 431.0 ps
     - 5 pins, worst 376.3 ps
   * - repair stage: cells added, resized, nets routed
     - 674, 134, 1,539 (2,399 with those beside)
     - 169, 10, 363 (664 with those beside)
   * - markers after pass 3, after the clean route
     - 14, 0
     - 34, 0 (two rounds)
   * - setup at SS, functional
     - -58.0 ps
     - +0.2 ps
   * - hold at SS, at FF
     - met, -16.1 ps
     - +13.0 ps, +5.3 ps
   * - port register skew on clk at SS
     - 68.4 ps against 58.8 ps
     - 23.4 ps
   * - slew at SS (top's cells and partition pins)
     - 11 pins, worst 345.4 ps
     - passed
   * - clock pin slew at TT
     - 8 pins, worst 90.4 ps
     - 13 pins, worst 80.2 ps
   * - routing, DRC
     - passed, passed
     - passed, passed
   * - IR drop (VDD, VSS)
     - 2.63%, 2.47%
     - 2.63%, 2.47%
   * - placed cells, power
     - 
     - 22,770, 253.1 mW
   * - flat timing (setup and hold at SS, hold at FF)
     - not run
     - +0.2 ps, +13.0 ps, +3.2 ps, PASS

The slew margin did what it was for: the repair stage had a quarter of the edits, and sign-off's timing now agrees with the stage's own extraction to within 3 ps. Setup, hold, port skew, slew and routing pass, so their pending rows were removed. Setup at SS is met by 0.2 ps only, on the flow's and sign-off's extraction alike.

The smaller clusters did not mend clock pin slew. The worst leaf (``clknet_leaf_14_clk_regs``) holds 15 sinks, within the size limit, but they lie along about 140 um of the north strip, from the QM port registers of u_qs_in and u_dq_out at mid-north to the shapers, so the builder did not keep to the diameter there. The far-sink step added two leaf buffers, and 13 pins stay over 60 ps. This is the fourth attempt at clock pin slew, and the row stays in signoff/pending with the new figure.

Flat timing (flat-timing-8) passes in both modes: the partitions' flops are 1.1 to 30.6 ps later than the top's registers beside them, the worst boundary hold is +54.8 ps, and no pin inside the partitions or at the top's cells is over the slew limit, which the check added in top-route-13 now judges.

After the ECO
-------------

``make top-eco`` merged part-eco-7's layout into this top, and ``signoff run signoff/dqs_top_eco.toml -j 6 --record`` (top-eco-4) and ``make flat-timing flat-timing-eco`` (flat-timing-8, flat-timing-eco-4) were run in the main build on commit bd9325a.

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-3 (top-repair-8, part-eco-5)
     - top-eco-4 (top-route-14, part-eco-7)
   * - setup at SS, hold at FF (top)
     - +16.0 ps, +6.4 ps
     - +0.2 ps, +5.3 ps
   * - IR drop (VDD, VSS)
     - 2.62%, 2.45%
     - 2.60%, 2.44%
   * - flat timing after the ECO: setup at SS, hold at SS and FF
     - +6.8 ps, +11.5 ps, +4.8 ps
     - +0.2 ps, +13.0 ps, +2.4 ps

top-eco-4 ends OPEN on the pending rows of the debt cause, IR drop, clock pin slew, the wells item, the frozen item and the throughput goal with the override on. Flat timing passes before and after the ECO, in both modes.
