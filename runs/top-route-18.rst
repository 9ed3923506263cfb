Top route 18: the top on part-route-11's views
==============================================

``make signoff`` (make-signoff-1, commit 03a2ee7) built the top on the views of part-route-11's partition as the route left them (``make top-cts THREADS=4``, ``make top-final THREADS=6``). The die is 552.96 x 125.55 um, with an 18 um north strip and a 4.32 um south strip, and the top floorplan wrote the same feed points as signoff/dqs_top.power.toml.

.. list-table::
   :header-rows: 1

   * - stage (flow's own figures, SS unless named)
     - top-route-16 (part-route-10's views, south strip 6.48 um)
     - top-route-18
   * - clock tree, after its repair
     - +4.5 ps, hold +12.5 ps
     - +15.8 ps, hold +20.3 ps SS and +7.5 ps FF
   * - global route
     - +0.4 ps, no overflow
     - +2.8 ps, hold +20.4 ps SS and +9.9 ps FF, no overflow, 339,523 um, no limit violation
   * - detailed route (passes 0 to 3)
     - 9,102, 1,451, 901 and 25 violations
     - 10,053, 1,491, 934 and 57 violations (91 min at 6 threads, 18.7 GB)
   * - clean stage, first round
     - 18 nets named by the 25 markers
     - 34 nets named by the 57 markers; 4,375, 553, 381, 103, 67, 66 and 66 violations

The 57 markers are 23 shorts, 15 end-of-line keep-outs, 9 metal spacings, 6 rechecks, 3 end-of-line spacings and one cut spacing. 38 of them lie in the north strip (y 110 to 125 um), most on M2 between x 150 and 200 um. Eight lie on M6 and M7 at the south edge between x 450 and 500 um, in the narrower south strip.

With the new rule for neighbours, the clean stage's first round freed 675 held nets over 188 cells within 5 um of a marker (85 pins of the named nets lay on cells farther away) and drew 476,378 obstructions. It stayed at about 17 GB, against 46.8 GB when top-route-17's round was stopped. It did not converge: its last pass left 66 violations, more than the 57 it started from. Right after the router's last summary line, 16 min into the round, the session then aborted on a corrupted heap::

   [INFO DRT-0267] cpu time = 01:20:53, elapsed time = 00:15:50, memory = 17005.18 (MB), peak = 18185.15 (MB)
   corrupted size vs. prev_size in fastbins
   Signal 6 received
   Stack trace:

The session then hung, since its handler for the signal printed the stack trace with a heap that was already locked. A debugger attached to it showed where the abort came from, inside the router's own write-back of the pin access points::

   #14 malloc_printerr (str="corrupted size vs. prev_size in fastbins")
   #19 odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   #20 drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
   #22 drt::TritonRoute::endFR()
   #24 detailed_route_cmd(...)

The heap was damaged earlier, and this is only where it was found. The held nets' access points are cleared before the route (flow/eco/route.tcl), since the router crashed on them before. Which pins it now writes into damaged memory has not been found. The hung session was stopped by hand at 12:56 UTC, at least eight minutes after the abort. It wrote no clean and no failed database, so ``make top-final`` fails on it, and make signoff goes on without the top. Left alone, the hang would have stopped make signoff for good.

Not run on this top: the later clean rounds, the fill and final steps, the repair stage, the views, the sign-off run, flat timing and the reassembled top after the class-7 ECO. The next steps are to find the abort on the saved database with the markers (5_2_route.odb and its report), and to take the markers of the north strip and the south edge back to their cause in the floorplan before another full route.
