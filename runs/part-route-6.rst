Part route 6: the partition rebuilt again on a new machine
==========================================================

The machine was replaced again, so the partition was rebuilt from the committed files (``make part-final PART_CORES=8``, commit c1f0895, then ``make part-views PART_CORES=4``). It ran alone on the machine until the detailed route, then beside the top's placement at 4 threads.

The result equals part-route-4 and part-route-5. The detailed route again took 8 passes with 15,722, 2,471, 2,207, 80, 8, 4, 4 and 0 violations, in 59 min at 14.9 GB. Sign-off timing on it (``signoff run signoff/dqs_part.toml --only timing --out build/signoff/part_base``) gave -4.394 ps setup at SS and +3.794 ps hold, as on part-route-5. The run took 88 min from synthesis to the final report.
