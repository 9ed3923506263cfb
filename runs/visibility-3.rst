Visibility 3: placed timing of the fixed event time
===================================================

The fixed event time (events before grants, a one-entry event buffer and the S1 view of a waiting head event, visibility-2) placed at -46.3 ps of setup slack, against -25.4 ps for the design as built. We placed both versions again with the partition's flow as it stands (``make part-place``, 4 threads, SS with 5% derates and 35 ps of uncertainty), read their worst paths, and then placed two changes to the RTL that leave its function as it is.

Baselines and the paths read
----------------------------

Both baselines reproduced the earlier figures to the last digit, so the flow gives the same result for the same RTL. Run visibility-3-base is 6043be0 in a checkout of its own, and visibility-3-head is 5e22b69.

The worst endpoints of the two runs, grouped by register (slack at detailed placement, from ``report_checks -format end`` on 3_place.odb with the flow's SDC):

.. list-table::
   :header-rows: 1

   * - endpoints
     - 6043be0 (visibility-3-base)
     - 5e22b69 (visibility-3-head)
   * - class registers (S2 to ``class_input``)
     - -15.1 ps, 91 failing
     - -46.3 ps, 480 failing
   * - write-back stage 0 data (S2)
     - -25.4 ps
     - -29.4 ps
   * - bypass compares (``queue_older``)
     - -14.2 ps
     - -23.2 ps
   * - stage 0 clock gate enables
     - -0.1 ps
     - -16.1 ps
   * - queue macro read address
     - +66.4 ps
     - +57.8 ps
   * - group macro read address
     - +78.0 ps
     - +41.1 ps

The path that the S1 view lengthened is the choice, from the pause and class flops through class, group and queue choice to ``queue_read_address``, and on through the write-back's address compares into ``queue_older``. It is 9 ps longer to the compares and 9 to 37 ps longer to the read addresses. The compares are its real end, and at the macro pins alone it still meets timing::

    Startpoint: pause_held[4]$_SDFF_PN0_
    Endpoint: g_port[0].u_port/u_write_back/queue_older[14]$_DFF_P_
      135.5  135.5 ^ pause_held[4]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      ...
       44.4  961.5 v g_port[0].u_port/_11199_/Y (OA21x2_ASAP7_75t_SL)   queue_read_address[6]
      ...
     -23.2   slack (VIOLATED)

Most of the lost slack is elsewhere, though. The worst path of 5e22b69 runs from the queue macro's read data through the profile, the queue quantum and the debt check to bit 14 of the class deficit (``class_input[65]``, fanning out to eight class registers), which the change did not touch. It lost 31 ps between the two netlists, and 5e22b69's stage 0 clock gates failed on the same S2 path through ``command_valid`` and ``entry.group_valid``::

    Startpoint: g_port[3].u_port/u_queue_ram/u_macro
    Endpoint: g_port[3].u_port/class_view[134]$_DFF_P_
      239.8  239.8 ^ g_port[3].u_port/u_queue_ram/u_macro/rdata_out[53] (fakeregfile_128x64)
      ...
       33.9 1151.7 ^ g_port[3].u_port/_10524_/Y (AND2x2_ASAP7_75t_SL)   class_input[65]
     -46.3   slack (VIOLATED)

Changes
-------

- The event buffer decodes a head event's class, group and queue into one-hot bits as it enters. The class bits are reset and are cleared when the event leaves, and a correction sets none, so ``class_seen`` is ``class_active | head_classes`` and the group and queue bits of the view are an AND-OR of flops. This costs 20 flops a port.
- Stage 0 of the write-back pipeline is clocked on enables made from the port's slots (walker, S2, correction, group load, profile write, head event) in place of the entry's valid bits, which wait for the debt check. The valid bits still load in every cycle. An assertion in ``dqs_write_back`` checks that the enables cover the valid bits, and it fires in the workload run at 738 ns when the group load is left out of the group enable.

The bench gave the same lines as 5e22b69 for all 11 runs on seeds 1 to 4, after each change alone and after both (7 of 11 pass, and packet, order, pause and core_reset miss with 3,072, 2,112, 4,160 and 1,600 bytes on seed 1). ``make xprop`` passed after each. The 11 runs of seed 1 were repeated with Verilator's ``--assert`` on the final RTL, and no assertion fired.

Placed results
--------------

.. list-table::
   :header-rows: 1

   * - detailed placement, SS
     - 6043be0 (visibility-3-base)
     - 5e22b69 (visibility-3-head)
     - decode alone (visibility-3-view)
     - enables alone (visibility-3-gates-only)
     - both, 334fb98 (visibility-3-gates)
   * - setup WNS
     - -25.4 ps
     - -46.3 ps
     - -106.4 ps
     - -57.4 ps
     - -8.1 ps
   * - setup TNS
     - -0.87 ns
     - -10.22 ns
     - -3.93 ns
     - -3.14 ns
     - -0.15 ns
   * - standard cells, taps included
     - 38,897
     - 36,052
     - 36,822
     - 36,449
     - 36,598
   * - flops
     - 6,027
     - 4,895
     - 4,975
     - 4,895
     - 4,975
   * - utilization (cells and macros over the core)
     - 55.4%
     - 54.8%
     - 54.7%
     - 55.0%
     - 54.7%
   * - worst choice path, to ``queue_older``
     - -14.2 ps
     - -23.2 ps
     - -106.4 ps
     - -57.4 ps
     - -4.1 ps
   * - stage 0 clock gate enables
     - -0.1 ps
     - -16.1 ps
     - +11.0 ps
     - +337.2 ps
     - +463.8 ps

With both changes the partition places at -8.1 ps and -0.15 ns, better than the design as built. The stage 0 enables have at least 337 ps to spare in both runs that contain them. The worst path is again the debt check into the class registers (-8.1 ps, 32 endpoints below zero), followed by the compares (-4.1 ps).

Each change alone placed worse than 5e22b69 on WNS and better on TNS. The enables alone gave -57.4 ps, on the choice path into the compares from ``pause_held[5]``, with the class registers at -22.5 ps. The decode alone gave -106.4 ps. Its worst path is the same choice path into the compares, starting at ``pause_held[4]``, whose flop drives a long wire (135 ps from clock to output, here and in visibility-3-head). The same path through ``head_classes`` had -17.7 ps there, so the S1 view is no longer the slow part of the choice. The choice logic of visibility-3-view and visibility-3-gates is the same, yet its worst path differs by 102 ps between them. Any change of the RTL reorders the synthesized netlist and its placement, and each run above is a single sample, so a difference of 20 ps between two of them says little about the RTL.

Not checked
-----------

- Clock tree, routing and sign-off of the changed partition. The top was not rebuilt, and ``signoff run`` was not run (bench, mutants, early).
- A formal check of the changed RTL against 5e22b69. The unchanged function rests on the bench, the four-state simulation and the assertions.
- The debt path into the class registers, which is now the worst path. It was not worked on here.
- Repeated placements of one RTL with other netlist orders, which would give the spread of these figures.
- The Murphi port model, which still describes the 3-entry buffer.
