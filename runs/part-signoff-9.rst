Part sign-off 9: the mended partition
=====================================

The first sign-off runs of the partition with the group-load mend, on the layout of part-route-8 and its repair stage (part-repair-11), in a clone of commit 02d7c74. ``signoff run signoff/dqs_part.toml -j 10 --record`` took 17:05 to 17:22 on the repair variant. A run on the routed database as the route left it (``-D part_variant=base``, 16:07 to 16:26) came before the repair and is given beside it.

.. list-table::
   :header-rows: 1

   * - check
     - base (part-route-8)
     - repair (part-repair-11)
   * - slack
     - FAIL: setup -2.07 ps at SS, 3 endpoints
     - PASS: setup +5.3 ps at SS, hold +4.9 ps at FF, +27.0 ps at SS
   * - electrical
     - FAIL: 11 scan-enable pins at 325.3 ps at FF
     - OPEN: 8 pins at 322.8 ps at FF (row in signoff/pending)
   * - bench, coverage, mutants, gatesim
     - OPEN on the rows of the debt cause
     - the same
   * - record
     - FAIL: 15 figures not yet recorded
     - figures written to runs/signoff.csv
   * - design, size, structure, placement, LVS, crossings, grid, parasitics, corners, equiv, rtl, exceptions, constrained, clocks, sdc, routing, macros, power, IR, DRC, goals
     - PASS
     - PASS

Verdict of the repair variant::

    SIGNOFF OPEN dqs_part (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, electrical

Figures of the repair variant: 36,689 synthesized cells (35,874 before the mends), 5,586 um2 of cell area, an outline of 122.472 x 100.44 um (12,301 um2, 12,116 before), 56.56 mW at SS on the workload run, and static IR drop of 0.94% on VDD and 0.96% on VSS against 1.0%, worst at port 2's group register file. Power and IR drop rest on the register files' typical views and are estimates. The bench on the partition's configuration gives 8 cycles from a status event to its first command, 8.000 grants per cycle with queues spread over the groups and 0.3902 cells per cycle behind a shaper at every bucket depth.

What was not run: the partition's hand-off views of this variant (``make part-views``, ``part-handoff``), ``make targets`` for the SLVT share, the scan-shift simulation on this netlist, the class-7 ECO on this layout, the top on its views, and flat timing.
