Partition route 9: the first layout of bench-8's RTL
====================================================

The partition's RTL changed in c15979b and 8daf021. S1 prefetches under a lock, a choice cancelled for group debt swaps in the prefetched group, a dropped load's class loads its own choice at once, and the partition reports its lane picks on a new output, ``port_picked``, whose pin lies east of ``clk`` with the other pins to the top. The flow ran from synthesis in a clone of 8daf021 (``make part-grt THREADS=8``, then ``make part-final THREADS=8``). A top-only RTL change came later (36b8b80), and none of the partition's inputs changed after 8daf021. The routed database was signed off as the route left it (``signoff run signoff/dqs_part.toml -D part_variant=base -j 12``, part-signoff-10), and the repair stage ran after it (see below).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-8 (RTL of 35c4290)
     - part-route-9 (RTL of 8daf021)
   * - synthesis
     - 36,689 cells
     - 36,227 cells (36,219 in sign-off's count), outline 122.472 x 100.440 um as before
   * - clock tree, after its repair (SS)
     - +8.1 ps
     - +8.9 ps; hold +15.0 ps SS, +8.6 ps FF
   * - global route
     - no overflow
     - no overflow, 309,282 um; the flow's report gives a worst slack of +6.73 ps
   * - detailed route
     - 18,912, 4,862, 4,364, 77, 13, 10, 10, 0 violations in 1 h 50 min
     - 17,832, 4,501, 4,026, 84, 7, 7, 0 violations in 3 h 14 min (11,625 s at 8 threads, beside other runs), peak 13.6 GB
   * - final report (flow's extraction, SS)
     - -2.07 ps, -2.2 ps; hold +26.0 ps SS, +4.9 ps FF
     - -32.3 ps, -5.48 ns; hold +22.2 ps SS, 0.0 ps FF
   * - sign-off's extraction
     - -2.07 ps on 3 endpoints
     - -32.3 ps on 440 of 11,134 endpoints; hold +0.02 ps at FF
   * - design area, utilization
     - 60.8%
     - 7,215 um2, 61%

The sign-off run (part-signoff-10) ended FAIL on slack, on electrical, whose pending row for the former layout's scan-enable slew found nothing to excuse, and on record, whose figures were those of part-signoff-9. These checks passed: DRC, LVS, routing, placement, grid, macros, equivalence (``equiv`` and ``rtl``), crossings, constraints, clocks, corners and parasitics. Power was 56.61 mW and static IR drop 0.94% on VDD and 0.96% on VSS against the partition's 1.0%. bench, coverage, mutants and gatesim were OPEN on the rows of signoff/pending. The clone had no copy of the locked limits beside it, so the run made no lock check (N/A). A second run with ``--record``, in the same clone with the lock beside it and with the pending list changed (the former slew row removed, a setup row added), ended ``SIGNOFF OPEN dqs_part (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack``, and its figures are the partition's rows of runs/signoff.csv.

The worst paths
---------------

The five paths of the report start at ``s2_class[0]`` of port 2 and end in bit 5 of a class node, which is bit 5 of the cached group's ``active`` bits::

   Startpoint: g_port[2].u_port/s2_class[0]$_DFF_P_
   Endpoint: g_port[2].u_port/classes[5]$_DFF_P_
    80   71.1530    0.0816    0.0526    0.4318 v place8211/Y (BUFx10_ASAP7_75t_L)
    72   64.5208    0.0746    0.1393    0.5711 v g_port[2].u_port/place8210/Y (BUFx10_ASAP7_75t_L)
    ...
                                        1.3737   data arrival time
                                       -0.0323   slack (VIOLATED)

``s2_class`` selects the class that S2 updates. It reaches its loads through two buffers in series with fanouts of 80 and 72 (0.19 ns), and the path then crosses the S2 update into the class node. The cached group's bits take the cancel's select at the end of that update, and c15979b added one more select there: the swap of a choice cancelled for group debt. That select waits for the group's debt check. Part-route-8's worst paths ended in the class nodes too (named ``class_view`` in that netlist), at -2.07 ps, so this change adds about 30 ps to them. We did not time a netlist without the swap, so this cause is reasoned from the path and the change, not measured.

Repair stage
------------

``make part-repair PART_CORES=5`` ran afterwards on the sign-off run's parasitics, with Vt swaps alone, the stage's default. It swapped 12 cells. Its own report, on sign-off's extraction, gives::

   repaired slow setup: worst -13.1 ps, total -69.9 ps
   repaired slow hold: worst 22.2 ps, total 0.0 ps
   repaired fast hold: worst 0.0 ps, total 0.0 ps
   repaired endpoints below 0 at any corner: 8 setup, 0 hold
   repaired max slew: 0 pins over the limit, worst 261.4 ps against 320.0 ps

The sign-off run on the repaired database (``signoff run signoff/dqs_part.toml -j 8``, part-signoff-11) ended ``SIGNOFF OPEN dqs_part (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack``. Setup is -14.3 ps on 8 of 11,134 endpoints, and the worst path now runs from the input ``rst_n`` to the enable of a class node's clock gate (``g_port[1].u_port/g_class[4].u_gate/ENA``). Hold is met by 0.02 ps at FF, power is 56.61 mW and IR drop 0.94% and 0.96%, and DRC, LVS, routing, slew and equivalence pass.

What failed or was not run
--------------------------

- Setup misses by 32.3 ps as routed, and by 14.3 ps on 8 endpoints after the Vt swaps (part-signoff-11). The next layout is to compute the swap's select in S1, or to take the swap out. It is listed in signoff/pending.
- Hold at FF is met by 0.02 ps.
- The partition's views, the top on the routed views, the class-7 ECO and flat timing were not run on this layout.

The picture runs/dqs_part_routed.png is this layout.
