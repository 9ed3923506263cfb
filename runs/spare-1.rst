Spare cells for the class-7 ECO
===============================

The class-7 change will be taken as an ECO on the routed partition, and it touches the class choice of each port (``class_active``, ``class_spent``, ``class_pointer``, ``pause``, ``lock_valid``, the round-robin class choice and the class pointer update in S2). We now place a group of spare cells beside that logic in every port slice. The hook ``spare_cells.tcl`` runs before detailed placement, after global placement and scan stitching. It finds the class state flops of ``g_port[N].u_port`` by name, adds 86 spare cells and 22 ties at their centroid, and lets the legalizer place them. ``spare_checks.tcl``, called from the placement checks, then fixes them, writes the list (``reports/.../3_spare_cells.rpt``) and fails the step on any spare that is untied, loaded, on a chain or more than 10 um from its centroid.

Runs
----

All three runs are ``make part-place THREADS=3 PART_CORES=3`` from synthesis on, with the RTL and constraints of the branch point.

- spare-base: the branch as it stood, without spares. Its figures equal those of visibility-2-place.
- spare-1: with the hook. Every check of the flow passed, but the tie nets took their ties' names, and Yosys refused the netlist that sign-off writes from the database::

      ERROR: Cannot add cell `\spare_p0_tielo_0' because a signal with the same name was already created

  Verilog gives cells and nets one name space, so the tie nets are now named ``spare_pN_low_I``.
- spare-2: with the renamed nets. Placement came out the same as in spare-1.

Up to the resized database (3_4) the runs with and without spares are identical, with the same chains (4,895 scan flops in 8 chains of 611 and 612), since the spares enter only at detailed placement.

Spare groups (spare-2)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - class state centroid (um)
     - cells (spares and ties)
     - mean distance (um)
     - largest distance (um)
   * - 0
     - 16.78, 92.34
     - 108
     - 2.0
     - 3.9
   * - 1
     - 45.67, 85.53
     - 108
     - 1.9
     - 3.8
   * - 2
     - 78.48, 80.39
     - 108
     - 2.1
     - 4.0
   * - 3
     - 100.22, 81.96
     - 108
     - 2.0
     - 3.9

Each centroid lies in its own port's quarter of the 123.3 um core. Every group holds 78 gates, 8 flops and 22 ties, as the specification lists them. From the flow's log::

    Spare cells: port 2, 108 cells, 2.1 um from its class state on average, 4.0 um at most
    Spare cells: tied, unloaded, off the chains and fixed (list in .../3_spare_cells.rpt)
    Placement: legal, keep-outs clear

Placement figures
-----------------

.. list-table::
   :header-rows: 1

   * - after detailed placement, SS
     - spare-base
     - spare-2
   * - WNS
     - -46.3 ps
     - -48.4 ps
   * - TNS
     - -10.22 ns
     - -10.29 ns
   * - hold WNS (FF, before the tree)
     - -10.9 ps
     - -10.9 ps
   * - standard cells (taps included)
     - 36,052
     - 36,484
   * - standard cell area
     - 4,781.1 um2
     - 4,826.6 um2
   * - utilization (cells and macros over the core)
     - 54.8%
     - 55.2%
   * - HPWL after detailed placement
     - 174,878 um
     - 175,436 um

The spares add 432 cells, 45.5 um2 and 0.4 points of utilization. The worst path is the same in both runs, from the queue macro of port 3 into its ``class_view`` registers, and it lost 2.1 ps because the legalizer shifted cells of port 3's class logic to make room. That is small against the repair that the tree stage runs, but it is not zero. The global placement is unchanged, so nothing else moved.

Checks
------

- ``make check-floorplan`` passed all ten checks on spare-2, with the chains unchanged.
- ``signoff run signoff/dqs_part.toml --early`` on spare-2's 3_place.odb gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions passed, as on spare-base, and 21,988 timed endpoints in both. The spare flops are clocked, so check_setup finds no unclocked register. In a trial on a scratch copy of an earlier placed database, a spare flop with its clock pin tied was reported by check_setup as an unclocked register pin, which is why the flops take ``clk``.
- ``structure``, run on spare-2's 3_place.odb with a scratch copy of the configuration that names it as the database, passed 6 of 6 items (no unlisted constant output, unread input, undriven net or fighting drivers). The open spare outputs and the tie nets need no ``[[allow]]`` entry, so the partition's sign-off configuration is unchanged. The same check on spare-1 stopped on the Yosys error above.
- The spare check was shown to fail. On spare-1's database, with one spare output put to use, one input taken off its tie, one inverter moved 20 um and one spare flop added to the chain file, it reported all four and stopped the step (FLW-0923).

Clock tree
----------

We took spare-2 on through the clock tree and its repairs (``make part-cts THREADS=3 PART_CORES=3``, run spare-2-cts) and compared 4_cts.odb with 3_place.odb. All 432 spares are still there, none moved or resized, and the 392 gates, ties and tie nets marked dont_touch kept the mark. The tree builder took the 32 spare flops onto 12 of its leaf nets (``clknet_leaf_15_clk_regs`` and others), with no ODB error. We did not compare this stage's slack with a run without spares.

Not checked
-----------

We did not route the partition with the spares or run the whole sign-off on it, so ``equiv``, ``gatesim``, ``electrical``, ``clocks`` and the rest have not seen them, and fill has not run.
