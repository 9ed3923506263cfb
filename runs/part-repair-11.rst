Part repair 11: the repair stage of part-route-8
================================================

Part-route-8 left the routed partition 2.07 ps short of setup on 3 endpoints and 11 scan-enable pins of ``u_cfg`` 5.3 ps over the slew limit at FF, in sign-off's extraction (build/signoff/part_base). Hold was met (+4.9 ps at FF). The stage ran twice on a clone of the same build.

Sizing and reroute rounds
-------------------------

The first run used the stage as it stood after commit 23e235b: a slew repair on sign-off's extraction at every corner, then setup repair of failing paths alone, then the ECO route and its rounds. The edits were small::

    before slow setup: worst -2.1 ps, total -2.7 ps
    before max slew: 11 pins over the limit, worst 325.3 ps against 320.0 ps
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    changes: 0 clock leaf buffers, 0 scan_out buffers, 1 cells added in all, 1 resized, 0 removed, 0 moved, 5 nets rerouted
    edited slow setup: worst 0.1 ps, total 0.0 ps

The routes did not converge. The ECO route left 16 markers on 6 nets, round 2 left none, and the check of the clean database found 6 new markers on 7 nets against part-route-8. Rounds 3 to 7 then left 8, 9, 23, 2 and 7 markers, and the stage stopped with no repaired database after 62 min (15:27 to 16:29). The new buffer drives part of a 69-pin scan-enable net, so its routes cross a large part of ``u_cfg``, and each round moved the markers to wires beside it.

Vt swaps alone
--------------

The routed database misses by a few ps, and swaps to SLVT twins keep every footprint and wire. The stage now copies the routed database and runs only the Vt step (``PART_REPAIR_EDITS`` = 0, commit 14d9fb0). The sizing session and its rounds stay in the stage behind ``PART_REPAIR_EDITS=1``.

The first Vt-only run closed setup and left slew open::

    extracted slow setup: worst -2.1 ps, total -2.7 ps
    extracted max slew: 11 pins over the limit, worst 325.3 ps against 320.0 ps
    slew repair: 1 drivers of pins over the slew limit swapped to SLVT
    Vt repair: 6 cells swapped in all
    repaired slow setup: worst 5.3 ps, total 0.0 ps
    repaired max slew: 8 pins over the limit, worst 322.8 ps against 320.0 ps

The driver (``place7483``, a BUFx10 with 69 loads) sits behind a BUFx6f and the BUFx12 of the ``scan_en`` input. A second try also swapped those two buffers (commit 78028f8): 8 cells swapped, the same 322.8 ps on the same 8 pins, so the slew is that of the driver's own wire and loads, and the change was taken back (commit f5f1b4f). Only a larger driver or a split of the net can close it, and both change wires, which is what the first run could not route. The stage of commit f5f1b4f was then run once more, so the repaired database is the one that ``make part-repair`` builds.

Result
------

``make part-repair PART_CORES=5`` on commit f5f1b4f, 16:50 to 17:03 (the stage's copy of 6_final.sdc was added by hand and then to the stage, commit 02d7c74)::

    extracted slow setup: worst -2.1 ps, total -2.7 ps
    extracted max slew: 11 pins over the limit, worst 325.3 ps against 320.0 ps
    slew repair: 1 drivers of pins over the slew limit swapped to SLVT
    Vt repair: 6 cells swapped in all
    repaired slow setup: worst 5.3 ps, total 0.0 ps
    repaired slow hold: worst 27.4 ps, total 0.0 ps
    repaired fast hold: worst 4.9 ps, total 0.0 ps
    repaired max slew: 8 pins over the limit, worst 322.8 ps against 320.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-8
     - part-repair-11
   * - setup at SS
     - -2.07 ps, 3 endpoints
     - +5.3 ps
   * - hold at FF
     - +4.9 ps
     - +4.9 ps
   * - pins over the slew limit at FF
     - 11, worst 325.3 ps
     - 8, worst 322.8 ps
   * - cells changed
     - 
     - 6 Vt swaps, no wire

The slew miss is listed in signoff/pending. It needs a wire change on the 69-pin scan-enable net, best made before the route: the flow's repairs judge slew at SS, where these pins read 319.5 ps, just under the limit.
