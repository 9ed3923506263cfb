Partition route 3: the tree fixes routed
========================================

The partition was rebuilt from its clock tree with the three fixes that part-signoff-1 called for (runs/part-repair-1.rst): a clock leaf buffer of its own for each register file, a buffer on each ``scan_out`` port, and setup repair aimed 10 ps above the period. The detailed route ran from the saved global route at 8 threads (``make part-route part-final part-views``, run part-route-3).

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 18,013
     - 3,386
     - 2,553
     - 130
     - 12
     - 1
     - 0

The route took 2 h 17 min in seven passes (part-route-2: 2 h 32 min in nine). The final stage's own timing on the extracted layout::

    slow setup: worst -24.3 ps, total -136.2 ps
    slow hold: worst 24.1 ps, total 0.0 ps
    fast setup: worst 150.5 ps, total 0.0 ps
    fast hold: worst 5.9 ps, total 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-2
     - part-route-3
   * - setup at SS after global route
     - 
     - +1.9 ps
   * - setup at SS, routed, worst and total
     - -2.5 ps, -13 ps (part-signoff-1)
     - -24.3 ps, -136 ps
   * - hold at FF, routed
     - +4.5 ps (part-signoff-1)
     - +5.9 ps
   * - router violations
     - 0
     - 0

The new misses are all in ``u_cfg``. Eleven endpoints fail, from the ``cfg_addr`` inputs at their 600 ps budget through the read multiplexer to ``cfg_rdata`` and to the enables of the quantum clock gates::

    u_cfg/cfg_rdata[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1370.3 1394.6  -24.3 (VIOLATED)
    u_cfg/cfg_rdata[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1363.6 1381.9  -18.3 (VIOLATED)
    u_cfg/g_queue_quantum[4].u_gate/ENA (ICGx1_ASAP7_75t_R) 1243.9 1258.3  -14.3 (VIOLATED)

The address fans out to about 240 loads through three buffers (``place7857`` to ``place7855``, 115 ps on the middle one at 94 fF). Global routing estimated the path 26 ps shorter than the routed wire. The fix is a post-route repair of this fan-out as an ECO stage on the routed database, since a change of the partition's budgets or hooks would rebuild it from synthesis.

Sign-off
--------

The sign-off command on the routed partition (``signoff run signoff/dqs_part.toml -j 4 --record``, run part-signoff-2, 23 minutes) ended::

    SIGNOFF OPEN dqs_part (not signed off): 20 passed; open: bench, coverage, mutants, gatesim,
      power, ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every miss is on the pending list. Electrical and clocks now pass, so the register files' leaf buffers and the ``scan_out`` buffers did what part-signoff-1 asked of them. DRC, LVS, routing, equivalence and crossings pass as before.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-1 (part-route-2)
     - part-signoff-2 (part-route-3)
   * - setup at SS, worst
     - -2.5 ps, 9 endpoints
     - -15.9 ps, 8 endpoints, total -57 ps
   * - hold, worst
     - +4.5 ps
     - +3.0 ps
   * - clock pins over the slew limit at TT
     - 11 (91.7 ps against 60)
     - 0
   * - unbuffered ports
     - 8 (``scan_out``)
     - 0
   * - cell area, wire
     - 6,193 um2, 240,403 um
     - 6,177 um2, 240,248 um

The setup miss is the ``cfg_addr`` fan-out above, at -15.9 ps on the command's own extraction against -24.3 ps on the flow's. ``make scan-shift-part`` shifts all 8 chains (753 and 754 flops) through the routed netlist. Not run on this layout: the partition's ECO stage, which is the fix for the setup miss.
