Part route 5: the partition rebuilt on a new machine
=====================================================

The build folder was lost with the machine, so the partition was rebuilt from the committed files (``make part-final part-views PART_CORES=8``, commit bf22200, alone on the machine for its first hour, then beside the top's placement and route at 4 to 6 threads).

The result is the same database as part-route-4, whose detailed route ran on the same RTL and settings at 8 threads. The counts of every pass are equal:

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-4
     - part-route-5
   * - setup at SS after global route
     - 
     - -0.25 ps
   * - detailed route passes
     - 8 (15,722, 2,471, 2,207, 80, 8, 4, 4, 0)
     - 8 (15,722, 2,471, 2,207, 80, 8, 4, 4, 0)
   * - wire length
     - 234,387 um
     - 234,387 um
   * - setup at SS, flow's extraction
     - -4.39 ps, -13.96 ps total
     - -4.39 ps, -13.96 ps total
   * - sign-off timing (``--only timing``)
     - -4.4 ps on 7 of 11,118 endpoints (part-signoff-3)
     - -4.394 ps on 7 of 11,118 endpoints, hold +3.8 ps

The run took 91 min from synthesis to the three timing views, with the detailed route at 59 min and 15.2 GB. The detailed route at 8 threads took 2 h 30 min in part-route-4, where the top's route ran beside it.
