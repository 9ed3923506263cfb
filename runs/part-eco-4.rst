Partition ECO 4: the class-7 ECO on the signed partition, routed clean
=====================================================================

The class-7 ECO stage ran from the signed partition's routed database (part-repair-9) with the route check that compares with that database (``make part-eco PART_CORES=4``, commit 6c88ce0, beside the top's route and sign-off). It used 111 spare gates in the four ports and added, moved or removed no cell. The stage took 4,599 s (77 min) from the routed database, against about 88 min for the partition's rebuild from synthesis to the final report plus the repair stage.

.. list-table::
   :header-rows: 1

   * - step
     - nets routed
     - markers after it
   * - spare gates rewired, ECO route
     - 387, and 632 beside the changed cells
     - 148 (router)
   * - rounds 2 to 6
     - 86, 20, 15, 11, 13
     - 28, 34, 2, 14, 0 (router)
   * - check of round 7
     - 
     - none new (408 places, 393 in the reference, 15 not found again)

The LEF of the ECO'd partition equals the signed one line for line (``make part-eco-views part-eco-lef``: 2,657 lines), and ``make top-eco`` merged its GDS into the unchanged top (the recipe now makes the log folder that the merge writes to, which it had failed on).

Sign-off
--------

``signoff run signoff/dqs_part_eco.toml --record``, 6 min:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 111 s
   PASS  frozen       6 of 6 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  drc          3 of 3 items passed, 305 s
   FAIL  routing      6 of 7 items passed, 317 s
           fail pending/*: nothing fails under the pending row dqs_part_eco:routing:*: remove the row
   OPEN  slack        35 of 36 items passed, 102 s
           fail setup/func/SS: -0.012114 ns (at least 0), g_port[2].u_port/class_active[7]$_SDFFE_PN0P_/QN to g_port[2].u_port/u_write_back/queue_hits[3]$_DFF_P_/D; 38 of 11042 endpoints miss
   FAIL  electrical   7 of 13 items passed, 100 s
           fail slew/func/SS: 48 pins over; worst g_port[1].u_port/_07827_/A1 0.3431 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 360 s

Routing, DRC, LVS, equivalence with the patched RTL, the frozen items (ports, clock tree, placement, pins, pin order, outline), power (55.3 mW) and IR drop pass. The routing row is removed from signoff/pending. The bench, gatesim, coverage and mutants rows of the debt cause fail here under their class-7 names (``run/test=packet,class7_override`` and so on), with the same figures, so the pending rows now cover both names. The workload run gives 6.783 G cells/s with the override on.

What is left: setup misses by 12.1 ps on 38 endpoints, from the class-7 state of a port to its write-back, and 48 pins miss the slew limit at SS. The stage repairs setup by Vt swaps only when its first ECO route ends clean, and here the first route left 148 markers, so the swaps were not made. The slew misses are on nets that the ECO rewired through spare gates. Neither was repaired in this run.
