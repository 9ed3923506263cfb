Partition route 11: the partition of the new-group change
=========================================================

The partition of the present RTL, with the new-group change of r5-7-2, was first started from synthesis in a build of its own at e5d6ef6 (``make part-final PART_CORES=8``), beside the class-7 ECO of part-eco-11 and its sign-off run, and that session ended during its detailed route. It was built again from synthesis on a new machine at f417fb7, whose partition files are the same, and every figure up to pass 1 of the route came out equal. That build ran to its end, and ``make signoff`` (make-signoff-1) went on from it with the repair stage, the views and the partition's sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-10 (RTL of 99f150a)
     - part-route-11 (RTL of e5d6ef6)
   * - synthesis, cell area
     - 4,903.1 um2, macros 1,532.2 um2
     - 4,936.3 um2, macros 1,532.2 um2
   * - outline at 52% utilization
     - 125.496 x 102.870 um
     - 125.712 x 103.140 um (12,966 um2)
   * - placement
     - -29.9 ps, -2.26 ns
     - -62.6 ps
   * - clock tree, after its repair (SS)
     - +6.7 ps; hold +22.2 ps SS, +8.7 ps FF
     - +8.4 ps; hold +18.6 ps SS, +8.6 ps FF
   * - global route
     - no overflow, -10.54 ps
     - no overflow, 338,947 um, -5.87 ps
   * - detailed route
     - 18,403, 3,142, 2,639, 102, 2 and 0 violations (65 to 69 min)
     - 17,680, 3,108, 2,532, 65, 4, 4 and 0 violations (82 min at 8 threads, 16.0 GB)
   * - final report (flow's extraction, SS unless named)
     - +1.2 ps; hold +24.1 ps SS, +3.1 ps FF
     - +6.6 ps; hold +16.4 ps SS, +7.0 ps FF
   * - repair stage (``make part-repair PART_CORES=5``), on sign-off's extraction
     - hold -3.6 ps on 13 inputs and slew 323.2 ps on 9 pins at FF before; hold buffers, one load split and 8 Vt swaps
     - nothing over a limit before (slew 280.0 ps, capacitance 13.1 fF); no change: 0 cells added, resized or swapped, 0 nets routed
   * - sign-off (part-signoff-15)
     - SIGNOFF OPEN, 24 passed (part-signoff-13)
     - SIGNOFF OPEN, 25 passed, open only on bench, coverage, mutants and gatesim

The placement slack is that of r5-7-2, and the clock tree's repair and global route come out as good as part-route-10's or better. The routed partition meets every timing, slew and capacitance limit with sign-off's own extraction, so the repair stage finds nothing to change, and its repaired database equals the routed one. That stage stopped ``make signoff`` before (make-signoff-1).

Sign-off of the repaired partition (``signoff run signoff/dqs_part.toml -D part_variant=repair``, in make-signoff-1 and again with ``--record``):

.. list-table::
   :header-rows: 1

   * - item
     - part-signoff-13 (part-route-10)
     - part-signoff-15 (part-route-11)
   * - setup at SS
     - +1.08 ps
     - +6.60 ps, ``u_queue_ram`` read data of port 0 into ``class_view[551]``
   * - hold at SS and FF
     - +24.1 ps, +1.26 ps
     - +16.4 ps, +6.97 ps
   * - clock pin slew at TT
     - 52.9 ps
     - 46.6 ps; port register skew 23.4 ps at SS against 58.8 ps
   * - IR drop
     - 0.958%
     - 0.940% on VDD, 0.958% on VSS (at most 1.0%)
   * - power on the workload run
     - 57.25 mW
     - 57.26 mW
   * - synthesized cells, cells in the layout
     - 39,366
     - 40,045; 36,339 without buffers and ties
   * - routing, DRC, LVS, equivalence
     - pass
     - pass: 0 violations on 46,889 nets, 258 rules, 5,026 registers and 1,008 macro inputs proved

The four open groups are the rows of the debt cause in signoff/pending. Not run on this partition in this record: the class-7 ECO, the top's sign-off on its views, and flat timing.
