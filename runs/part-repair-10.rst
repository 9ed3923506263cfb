Part repair 10: the repair stage on part-route-7
=================================================

The repair stage of part-route-7, the first layout of the partition with the group-load mend, was killed in its second reroute round at 45.5 GB in the last session. This session ran it on a copy of part-route-7's build folder: once stopped in its ECO route to add the Vt-swap step below, once through round 2, and then from round 2's saved database by hand, twice. The partition's RTL and flow up to the route are those of part-route-7 (301d169), and the top's RTL has the shaper mend of 0702a6d.

A fresh checkout ran the floorplan again
----------------------------------------

``make signoff`` on a new clone with the build folder of part-route-7 started the floorplan again, although no setting had changed. ORFS follows the dates of the hooks that it is given (``FOOTPRINT_TCL``, ``MACRO_PLACEMENT_TCL``, ``PDN_TCL`` and others in flow/dqs_part), and a new checkout dates every file anew. The run was stopped after 2 min and the floorplan's results were copied back. Since commit 98464c5 each hook takes the date of its stage's checksum file, which changes only with the content, and ``make part-final`` on the new clone then reported nothing to be done for every stage.

Repair
------

The stage read sign-off's extraction of the routed partition (build/signoff/part_base). Its sizing gave the same result in every try::

    before slow setup: worst -17.3 ps, total -1459.8 ps
    changes: 0 clock leaf buffers, 0 scan_out buffers, 14 cells added in all, 198 resized, 0 removed, 0 moved, 0 nets rerouted
    edited slow setup: worst -1.9 ps, total -6.0 ps

The sizing cannot close setup before the route, so the stage now ends with the Vt-swap step of the class-7 ECO (flow/eco/vt_repair.tcl) on the clean database's own extraction, which changes no wire (commit 4a1ee9c). A probe of Vt swaps alone on the routed database, without the sizing, took the worst slack from -17.3 ps to -15.3 ps with 206 swaps, so the swaps serve only the last few ps.

Reroute rounds
--------------

.. list-table::
   :header-rows: 1

   * - step
     - nets routed
     - violations after it
     - time
   * - repair's ECO route
     - 566, and 283 beside the changed cells
     - 108
     - 41 min
   * - round 2
     - 98
     - 65
     - 20 min
   * - round 3
     - 40
     - 3
     - 15 min
   * - round 4
     - 13
     - 7
     - 7 min
   * - round 5
     - 5
     - 0
     - 2 min
   * - check of round 6
     - 
     - 6 new against part-route-7 (489 markers at 378 places, 350 in the reference, 6 of the 28 others found again), 12 nets for another round
     - 12 min
   * - rounds 6 and 7
     - 12 and 7
     - 1 and 1 (an end-of-line keep-out on M3 of ``g_port[1].u_port/u_write_back/net6893`` against a held shape)
     - 5 and 3 min
   * - two more rounds by hand (``ECO_REROUTE_ROUNDS=2``)
     - 3 and 5
     - 1, then 0
     - 3 and 3 min
   * - check of the last round
     - 
     - no new marker after the stage's 998 routed nets (483 markers at 372 places, 350 in the reference, none of the 22 others found again)
     - 10 min

Round 2 stays at 65 violations from the router's iteration 3 on (1,054, 117, 90, 65 and 65). Its stubborn-tiles iteration (number 5) then grew the session from 27 GB to 41 GB in the full run and past 44 GB in the first run by hand, and both were stopped before the kernel stopped them, as it had in the last session. Two changes came from this. A round of more than 40 nets keeps the first round's obstruction margin (commit 85d1a5f), which did not change round 2's course, and the partition's rounds end after the router's iteration 4 (``ECO_REROUTE_PASSES``, commits 8a07bd2 and 8df6b1e; ``-droute_end_iter`` counts its last iteration inclusively). The rounds from round 2 on were run by hand with the stage's own commands, from round 2's saved database, so that the killed round did not start the stage again.

Timing after the route
----------------------

The Vt-swap step extracted the clean database with the flow's extraction. The repaired partition reads worse than the routed one did before the stage::

    extracted slow setup: worst -20.1 ps, total -2210.4 ps
    extracted endpoints below 0 at any corner: 310 setup, 0 hold
    [INFO RSZ-0051] Resized 13 instances: 0 up, 0 up match, 0 down, 13 VT
    repaired slow setup: worst -20.1 ps, total -2184.3 ps

Hold (+25.2 ps at SS, +3.2 ps at FF), slew and capacitance are met. The sizing's -1.9 ps rested on placement estimates for the 998 nets that the stage routed again, and their routes came out longer than those estimates, so the stage lost what it gained and more. A repair that moves 198 cells and reroutes a thousand nets cannot close this partition. The next attempt should close setup before the detailed route, with a larger margin in the repair after global routing, or shorten the worst paths in the RTL.

What was not run
----------------

The final report and the GDS of the repaired partition were still running when the session ended, and sign-off's own timing of it was not run. The partition's views, the top's layout on them, the class-7 ECO and the sign-off runs of both levels were not started. ``make signoff`` on this commit will run the whole repair stage again, since a stage that was finished by hand leaves no stamp.
