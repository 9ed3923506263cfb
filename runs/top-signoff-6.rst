Top sign-off 6 and flat timing 5: the repaired top, OPEN
========================================================

top-repair-5 reran the top's repair stage of top-repair-2 on the same routed top with the flow's extraction (commit 8d34db5, ``make top-repair THREADS=6``), and gave the same edits (259 cells added, 42 resized, 580 touched nets) and the same route (23 markers, then 18, then none; no new marker against the starting database). So the stage repeats exactly at six threads.

``signoff run signoff/dqs_top.toml --record`` on it (top-signoff-6, 24 min at -j 6) gave the figures of top-signoff-4 and ends OPEN: every check that fails is on a pending row.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 249 s
   OPEN  electrical   11 of 13 items passed, 239 s
   OPEN  clocks       14 of 16 items passed, 328 s
   OPEN  routing      5 of 13 items passed, 398 s
   OPEN  lvs          6 of 7 items passed, 416 s
   OPEN  ir           0 of 2 items passed, 467 s
   SIGNOFF OPEN dqs_top (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, routing, ir, lvs, clocks, electrical, levels; not applicable: frozen, antenna, faults, record

Setup +16.8 ps and hold +12.8 ps at SS, hold +6.1 ps at FF, DRC passed, power 253.2 mW. What is open: 18 router markers (top-route-clean-2), 54 slew pins and 8 clock pins (top-repair-2, top-repair-3), IR drop 2.66% and 2.48% (top-ir-3), the wells item, a ``tool:`` row, the levels item, which follows the partition's run, and the bench rows of the debt cause.

Flat timing 5
-------------

``make flat-timing`` on the netlists and parasitics of part-signoff-7 and top-signoff-6:

.. code-block:: text

   flat_timing func SS: setup 13.2 ps, hold 12.8 ps, port skew clk 27.1 ps, port skew aclk 2.4 ps, 134 s PASS
   flat_timing shift SS: setup 1085.4 ps, hold 12.8 ps, port skew clk 27.1 ps, port skew aclk 2.4 ps, 148 s PASS
   flat_timing func FF: setup 307.7 ps, hold 4.6 ps, port skew clk 23.3 ps, port skew aclk 1.3 ps, 136 s PASS
   flat_timing shift FF: setup 1151.6 ps, hold 4.6 ps, port skew clk 23.3 ps, port skew aclk 1.3 ps, 127 s PASS
   FLAT TIMING PASS

.. list-table::
   :header-rows: 1

   * - figure
     - flat-timing-4
     - flat-timing-5
   * - setup at SS, functional
     - -11.8 ps (top's own path)
     - +13.2 ps
   * - hold at FF
     - -2.8 ps, 3 endpoints
     - +4.6 ps
   * - worst boundary hold at FF
     - -0.8 ps into u_part0
     - +7.1 ps, u_qs_in/evt_valid[26] into u_part3
   * - skew across the boundaries at SS (partition minus top)
     - 25.7, -7.7, 0.6, 36.1 ps
     - 25.6, -8.9, -1.0, 34.5 ps
   * - skew across the boundaries at FF
     - 48.4, 17.1, 17.9, 49.4 ps
     - 48.8, 16.5, 16.8, 48.4 ps
   * - port registers on clk, from their mean
     - 24.9 ps
     - 27.1 ps (SS), 23.3 ps (FF), limit 58.8 ps

Flat timing across both levels is met before the ECO, at SS and FF in both modes, with the specification's uncertainty and derates, and its pending row was removed. The end partitions' flops still run 48 to 49 ps after the top's registers at FF, and the worst boundary hold is 7.1 ps, so the margin at FF is small.
