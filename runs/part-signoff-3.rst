Partition sign-off 3: the reopened RTL routed
=============================================

``signoff run signoff/dqs_part.toml --record -j 6`` on part-route-4's routed database (the RTL of commit 8be0ec9), 20 min 21 s::

    SIGNOFF FAIL dqs_part (not signed off): 21 passed; failed: power, ir; open: bench, coverage,
    mutants, gatesim, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and IR drop fail only because their pending rows (``dqs_*:power:run``, ``dqs_*:ir:run``) had nothing left to excuse at this level: both were measured for the first time and both pass. The rows now name the top alone. Every other miss is on the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - part-signoff-2 (first freeze)
     - part-signoff-3
   * - setup at SS, func
     - -15.9 ps on 8 endpoints, total -57 ps
     - -4.4 ps on 7 of 11,118 endpoints, total -14 ps
   * - hold, worst corner
     - +3.0 ps
     - +3.8 ps at FF (+26.0 ps at SS)
   * - shift mode
     - met
     - setup +4.7 ns, hold as func
   * - clock skew, port register skew, clock slew
     - pass
     - 66.0 ps, 28.3 ps, 35.0 ps, pass
   * - electrical, clocks, placement, routing, DRC, LVS, equivalence
     - pass
     - pass (DRC: 0 markers judged, 12,730 in the 16 rules that stock blocks break too)
   * - power at SS on the workload run
     - not measured
     - 56.0 mW, of which 45.7 mW the 8 register files at 1.0 mW each plus their Liberty (estimate)
   * - static IR drop
     - not measured
     - VDD 0.94%, VSS 0.96% (at most 1.0%), 6.0 mV worst, at port 3's group register file
   * - bench, gatesim, coverage, mutants
     - open
     - open: packet, pause and core_reset miss the byte bound (the debt cause), so coverage and mutants cannot run
   * - die, cells placed
     - 12,910 um2
     - 12,116 um2, 43,039 placed cells, 62% utilization

The worst setup path runs from the configuration block's node write word through a buffer with 67 loads into port 1's ``class_view`` registers::

    0.2999 ^ u_cfg/node_word[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.3872 ^ u_cfg/node_word[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.6365 v g_port[1].u_port/place6234/Y (BUFx10_ASAP7_75t_L)          67 loads
    0.8022 v g_port[1].u_port/_08533_/Y (OA211x2_ASAP7_75t_SL)
    1.3602 v g_port[1].u_port/class_view[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.3558   data required time
    -0.0044   slack (VIOLATED)

The repair stage (``make part-repair``) takes this path on the routed database, and the repaired variant is signed off with ``PART_VARIANT=repair`` (part-repair-3).

The IR drop is measured with ideal supplies at the partition's 22 M6 pin shapes a rail, so it is the partition's own share of the drop. The top's share is measured at the top. The power of the register files rests on their typical-only Liberty and the 1.0 mW each of the specification, so the power and IR figures are estimates.

This run's folder was later emptied by a second sign-off run started by mistake (a ``make -n signoff``, which runs the recipe's sign-off commands since the recipe calls make). The figures above come from this run's log and its report, read before that. runs/signoff.csv now holds the figures of part-signoff-4, the repaired variant (part-repair-3).
