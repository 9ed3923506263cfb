Release 2: make signoff from a clean clone of the current main
==============================================================

Main has changed since release 1.0 (runs/release-1.rst): the top's floorplan, its slew limit and repair margins, the ECO's slew step and the reassembly of the top after the ECO. This run rebuilds every level from the committed files once more, in a clean clone with an empty HOME and only the tools' paths set, as release-1 did::

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 make signoff

Before the run, scripts/signoff.sh built the whole top at 6 threads, while top-route-13 and top-route-14 had placed the top and built its tree at 4 and repaired it at 4. The script now runs ``top-cts`` at 4 threads, ``top-final`` at 6 and ``top-repair`` at 4 (commit e5d4b1a), and the run was started on that commit.

What ran so far
---------------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time (UTC, 2026-12-23)
     - result
   * - part-final
     - e5d4b1a
     - 18:17 to 20:04 (107 min, 8 threads, beside other runs)
     - 6_final.def and 6_final.v equal to part-route-6 apart from the date; flow/repair.mk had changed since release-1, so the partition was built again
   * - part-extract, part-repair
     - e5d4b1a
     - 20:04 to 20:59 (5 threads)
     - 6_final.def and 6_final.v equal to part-repair-9's
   * - part-views, part-views-base, part-handoff
     - e5d4b1a
     - 20:59 to 21:03
     - written
   * - signoff dqs_part
     - e5d4b1a
     - 21:03 to 21:15 (-j 6)
     - SIGNOFF OPEN on bench, coverage, mutants and gatesim alone; setup +0.131 ps, hold +3.668 ps, 56.0 mW, the figures of part-signoff-8
   * - top-cts
     - e5d4b1a
     - 21:02 to 21:15 (4 threads)
     - the placed top and its tree written as DEF equal line for line to those of top-route-14
   * - top-final
     - e5d4b1a
     - from 21:15 (6 threads)
     - running when this record was written
