Top ECO 2: the repaired top reassembled with part-eco-5
=======================================================

``make top-eco THREADS=4`` copied the signed top's database, netlist, constraints and parasitics (now the repair variant, top-repair-5) into the variant eco and merged the GDS again with the layout of part-eco-5. ``signoff run signoff/dqs_top_eco.toml --record`` then ran on it (commit 8d34db5 with the pending rows of the time, 20 min at -j 4).

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 14 s
   PASS  slack        36 of 36 items passed, 238 s
   OPEN  ir           0 of 2 items passed, 531 s
           fail drop/VDD: 2.6244 % (at most 2), 16.5 mV at u_part2 (329.157, 52.404)
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_gcells_per_s: 6.783 (at least 6.8)
   SIGNOFF OPEN dqs_top_eco (not signed off): 19 passed; open: bench, coverage, mutants, gatesim, frozen, routing, ir, lvs, clocks, electrical, levels, goals; not applicable: antenna, faults, record

The timing and layout figures are the repaired top's (top-signoff-6): setup +16.8 ps, hold +6.1 ps at FF, 18 router markers, 54 slew pins, 8 clock pins, DRC passed. IR drop reads 2.62% on VDD (16.5 mV at u_part2) and 2.45% on VSS, a little below the signed top's, since the ECO'd partition draws 55.3 mW. The goal that misses is the throughput with the override on, 6.783 against 6.8 G cells/s (class7-throughput-1), and frozen cannot run, since the reassembled top's database is the signed one by design.

Flat timing after the ECO (flat-timing-eco-2)
---------------------------------------------

``make flat-timing-eco`` on the netlists and parasitics of part-eco-5's and this sign-off run:

.. code-block:: text

   flat_timing func SS: setup 6.8 ps, hold 12.8 ps, port skew clk 27.1 ps, port skew aclk 2.4 ps, 122 s PASS
   flat_timing shift SS: setup 1085.4 ps, hold 12.8 ps, port skew clk 27.1 ps, port skew aclk 2.4 ps, 113 s PASS
   flat_timing func FF: setup 306.3 ps, hold 4.8 ps, port skew clk 23.3 ps, port skew aclk 1.3 ps, 105 s PASS
   flat_timing shift FF: setup 1151.6 ps, hold 4.8 ps, port skew clk 23.3 ps, port skew aclk 1.3 ps, 112 s PASS
   FLAT TIMING PASS

The worst setup path is the ECO'd partition's own (+6.8 ps, part-eco-5), the worst boundary hold is 6.3 ps at FF (u_qs_in/evt_valid[26] into u_part3), and the skew across the boundaries is within 0.5 ps of flat-timing-5. Flat timing is met after the ECO, and its pending row was removed.
