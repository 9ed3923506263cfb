Release 1: make signoff from a clean clone
==========================================

Release 1.0 needs one ``make signoff`` from a clean checkout whose figures are then compared with the README. We cloned main into an empty folder beside no build results and ran it there with an empty HOME and only the tools' paths set, as CI does::

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 make signoff

The whole target takes longer than one working session, so the run was made to go on where it stops (scripts/signoff.sh): each ended step leaves a stamp with a checksum of the committed files that it can read. The stages run at the thread counts of the signed runs, and the top and the class-7 ECO are built side by side.

What ran so far
---------------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time (UTC, 2026-12-23)
     - result
   * - part-final
     - 1241275
     - 01:22 to 02:57 (95 min, 8 threads)
     - 6_final.def and 6_final.v equal to part-route-6 apart from the date
   * - part-final again
     - 827fec3
     - 03:07 to 03:08
     - nothing to do, since the partition's inputs were unchanged
   * - part-extract
     - 827fec3
     - 03:08 to 03:12
     - sign-off's parasitics of the routed partition, SS, TT and FF
   * - part-repair
     - 827fec3
     - 03:12 to 04:06 (54 min, 5 threads)
     - 6_final.def and 6_final.v equal to part-repair-9's, with no step by hand
   * - part-views, part-views-base
     - 827fec3
     - 04:06 to 04:11
     - LEF and Liberty at SS, TT and FF equal to those of part-repair-9, file for file
   * - top-final and part-eco, side by side
     - 827fec3
     - 04:11 to 05:05
     - top-final reached its global route; part-eco was stopped by the kernel in reroute round 2 at 04:46 (below)
   * - signoff dqs_part
     - 827fec3
     - 04:46 to 04:55 (-j 6)
     - SIGNOFF OPEN on bench, coverage, mutants and gatesim alone; setup +0.131 ps, hold +3.668 ps, 56.0 mW, the figures of part-signoff-8
   * - part-handoff, signoff dqs_part
     - 4536c64
     - 06:20 to 06:32
     - hand-off files written; SIGNOFF OPEN on the same items
   * - top-final
     - 4536c64
     - from 06:20
     - stopped by the end of the session
   * - top-final
     - 99422c7
     - 06:49 to 08:25 (global route on, 6 threads)
     - 18 markers after the clean route; 6_final.def and 6_final.v equal to those of top-route-clean-2
   * - top-repair, top-views
     - 99422c7
     - 08:25 to 08:59 (6 threads)
     - 6_final.def and 6_final.v equal to those of top-repair-8
   * - part-eco
     - 99422c7
     - 08:59 to 09:57 (6 threads, held 5 min at its start)
     - routed clean in six rounds; the netlist differs from part-eco-5's in one cell (below)
   * - sign-off runs, flat timing, own checks
     - 99422c7
     - 09:57 to 10:27
     - dqs_top OPEN on the items of top-signoff-9; flat timing PASS before and after the ECO with the figures of flat-timing-6 and flat-timing-eco-3; scan-shift-part, scan-shift-top, xprop, targets, wells and part-eco-lef passed; dqs_part_eco and dqs_top_eco FAIL (below)
   * - eco-rtl, part-eco-synth, sign-off runs again
     - 625596c
     - 11:33 to 12:16
     - dqs_part OPEN and dqs_top OPEN as before; dqs_part_eco OPEN on bench, coverage, mutants, gatesim and electrical (28 slew pins), setup +6.8 ps, hold +3.4 ps, 55.3 mW, the figures of part-eco-5; dqs_top_eco OPEN on the rows of top-eco-3; flat timing before and after the ECO PASS with the same figures; own checks passed again. make signoff exits 2, since no level reaches SIGNOFF PASS

The run was first started on commit 1241275, whose stamps followed the commit alone. It was stopped at 03:06, three minutes into the partition's repair, and started again on 827fec3, whose stamps follow the files' content, so that a later record or document does not rebuild the partition. make found the routed partition up to date, so nothing of part-final was lost.

part-repair-9 had needed its rounds 5 to 7 run by hand, and it read sign-off's extraction from a run made by hand. In this run both came from make, and the repaired partition is the same database. The partition's layouts before and after its repair are therefore rebuilt exactly from the committed files.

The class-7 ECO's second reroute round grew to 42.6 GB at 6 threads, with the top's repair stage of the main checkout (top-repair-7, about 21 GB) on the machine beside it, and the kernel stopped it::

       Completing 70% with 36 violations.
       elapsed time = 00:02:32, memory = 42391.92 (MB).
   bash: line 1: 30456 Killed   /opt/orfs/tools/install/OpenROAD/bin/openroad ... flow/eco/reroute.tcl
   part-eco: no ECO database written

The release run's top-final had been held (SIGSTOP) from 04:23 to 04:59 at the start of its global route to leave room for that repair stage, so the ECO and the repair stage ran side by side. Since the ECO's rounds alone can take most of the machine, make signoff now runs the ECO alone after the top's build, with only the partition's sign-off run beside the top (commit 6395bb8). The release run was stopped at 05:05 to give the machine to the top's repair stage (top-repair-8). Its stamps keep the partition's steps and its sign-off run.

The run was started again at 06:20 on commit 4536c64, which changed the make signoff script, the top's repair stage and records since 827fec3. The five partition steps were not run again (their stamps held), the partition's hand-off files (netlist, SPEF at SS, TT and FF, SDC of both modes, GDS) were written in 1 min, and the partition's sign-off run, run again because its script changed, ended SIGNOFF OPEN at 06:32 on the same items as before. The top's build from its global route was still running when the session ended, which stops it.

The run was started again at 06:49 on commit 99422c7, with only records changed, and kept the partition's steps from their stamps. The top's route, clean route and repair stage gave databases equal to those of top-route-clean-2 and top-repair-8 (DEF and netlist, apart from the date), so the signed top is rebuilt exactly from the committed files. The class-7 ECO was held for 5 min at its start (SIGSTOP), so that its reroute rounds would not meet a top repair stage of another checkout, and it then routed clean in six rounds. Its netlist differs from part-eco-5's in one cell, ``g_port[1].u_port/_08588_``, which is OA211x2 in LVT here and in SLVT in part-eco-5. part-eco-5's Vt repair ran three passes on its own database while the step was being fixed (part-eco-5), and make runs the fixed step once.

The ECO's two sign-off runs ended FAIL, because nothing in make signoff wrote the patched RTL (``make eco-rtl``, build/eco_rtl) or its synthesis (``make part-eco-synth``), which both configurations name and which the checkout of part-eco-5 held from runs by hand::

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 12 named files do not exist: build/eco_rtl/dqs_pkg.sv, build/eco_rtl/dqs_cfg.sv, ...
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/dqs_part/results/asap7/dqs_part/eco/1_2_yosys.v

make signoff now builds both before the ECO's sign-off run (commit 625596c), and leaves scripts/signoff.sh out of every stamp's checksum, since no step reads it. The run was started again at 11:33 on that commit. It kept every build step, and ran the patched RTL, its synthesis (1 min), the ECO's hand-off steps after them and all sign-off runs and checks again, whose stamps followed the script until then.
