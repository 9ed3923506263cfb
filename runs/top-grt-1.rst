Top global route 1: M7 opened over the partitions, and an 18 um north strip
============================================================================

The global route of top-cts-1 overflowed over the partitions, where every vertical GCell had a capacity of 0, and in the north strip. The run ``make top-grt TOP_PART_SOURCE=placed THREADS=4`` went back to synthesis with two fixes and routed globally with no overflow.

M7 over the partitions
----------------------

The global router closes every layer over an instance of a BLOCK macro up to the top routing layer, so M7, the top's only free vertical layer over the partitions, had no tracks there. GRT-0053 did not show it, because its "Original" column already leaves the blocked area out. We measured the free M7 tracks of one GCell over ``u_part0`` on 4_cts.odb:

.. list-table::
   :header-rows: 1

   * - case
     - free M7 tracks per GCell over u_part0
     - M7 resources, original and derated
   * - as built
     - 0
     - 332,494 and 287,862
   * - power straps removed
     - 0
     - 
   * - M7 derating 0 in place of 0.05
     - 0
     - 332,494 and 332,494
   * - top routing layer M8
     - 3
     - 590,818
   * - ``dqs_part`` set to CORE
     - 8 between the straps
     - 1,401,206 and 1,215,242

About 140 nets cross a partition from the south strip to the partitions' pins on their north edge (for example ``net4093``, from a BUFx2 at y = 4.2 um to ``u_part2/pause[8]`` at y = 109.3 um, ``capacity:0 usage:1 overflow:1``). flow/top/route_prepare.tcl now sets ``dqs_part`` to CORE for the global route alone, which keeps its M1 to M6 obstructions and leaves M7 free between the straps, and route_finish.tcl sets it back to BLOCK before 5_1_grt.odb is written. The prepare hook also reads the layer adjustments again, since the flow keeps those of the floorplan in the database and an edit of route_layers.tcl had no effect before.

North strip
-----------

The horizontal overflow peaked above the west end of ``u_part1``'s pins, 74 to 82 tracks over, mostly on ``evt_qid``, ``evt_field``, ``word``, ``cfg_*`` and ``rate``. With M7 open and the 12 um strip, 422 GCells still overflowed after three iterations. Thirty iterations cleared them with detours that took the wire from 352,232 um to 472,330 um. The strip is now 18 um high, and the die 544.5 x 127.4 um (4.9% more area). The plan's fallback of a 30 um strip was not tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - overflow
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - standard cells
   * - clock tree, 12 um strip (top-cts-1)
     - 
     - -0.5, total -1.3
     - -1.2
     - -66.0, total -2,710
     - 23,896
   * - clock tree, 18 um strip
     - 
     - +0.1
     - +10.1
     - +6.1
     - 22,507
   * - global route, 18 um strip
     - 0 (six iterations)
     - -38.8, total -586
     - +9.5
     - +8.3
     - 23,248

The setup miss after global routing is on 18 SE pins behind one ``scan_en`` buffer with a fanout of 58 and a slew of 266 ps, and one functional pin at -0.5 ps. The flow's own metrics in the same run gave -0.5 ps and one slew violation, against -38.8 ps and 51 in the stage report read in a new session. That difference is not explained yet.

The detailed route was stopped in its second pass. Its first pass took 51 minutes at 4 threads and ended with 17,023 violations, almost all on M2 to M6, with no DRC report written. So the top has no routed database, DRC count or extracted timing yet. Every figure here rests on the partition's views from its clock-tree database and is an estimate.
