Release 3: make signoff on a new machine
========================================

The machine that held release-2's clone and every build result was replaced before release-2 ended, so release-2 stops where its record stops, and no build result of earlier sessions was left. This run rebuilds every level once more from the committed files, in a clean clone of 227baf7 with an empty HOME and only the tools' paths set, as release-1 and release-2 did::

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 make signoff

Since none of the earlier databases exist here, the results are compared with the figures in the records of the signed runs, not file for file.

What ran so far
---------------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time (UTC, 2026-12-23 and 24)
     - result
   * - part-final
     - 227baf7
     - 22:57 to 02:01 (184 min, 8 threads, beside the partition placements and global routes of class7-throughput-2 and two CI runs)
     - detailed route in 8 passes with 15,722, 2,471, 2,207, 80, 8, 4, 4 and 0 violations, and -4.39 ps setup at the final report, as in part-route-6
   * - part-extract
     - 227baf7
     - 02:01 to 02:12
     - sign-off's parasitics of the routed partition
   * - part-repair
     - 227baf7
     - 02:12 to 03:54 (5 threads)
     - as part-repair-9: 22 cells resized, setup from -4.4 to +20.0 ps in the stage's session, an ECO route of 70 nets with 11 router violations, rounds 3 to 7 with the same markers moving beside port 0's queue macro, and the check of round 8 finding no new marker (406 places, 3 not found again)
   * - part-views, part-views-base, part-handoff
     - 227baf7
     - 03:54 to 04:04
     - written
   * - signoff dqs_part
     - 227baf7
     - 04:04 to 04:25 (-j 6, beside the top's tree)
     - SIGNOFF OPEN on bench, coverage, mutants and gatesim alone (24 groups passed); setup +0.131 ps, hold +3.668 ps, 56.0 mW, 35,874 synthesized cells, the figures of part-signoff-8
   * - top-cts
     - 227baf7
     - 04:02 to 04:25 (4 threads)
     - the top's placement and tree written; not yet compared with top-route-14
   * - top-final
     - 227baf7
     - from 04:25 (6 threads)
     - running when this record was written, and stopped with the session

On the new machine the partition, its repair stage and its sign-off run give every figure that the records of part-route-6, part-repair-9 and part-signoff-8 hold. The top, the class-7 ECO and the other sign-off runs were not reached in this session, and the run goes on from its stamps when it is started again in the same clone.

The detailed route took longer than part-route-6's 59 min because up to seven more threads ran beside it. The passes and their counts do not depend on that, and they came out the same.
