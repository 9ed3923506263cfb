# dqs_top: DRR dequeue scheduler of a traffic-manager pipe

`dqs_top` schedules the dequeue of one traffic-manager pipe of a 102.4 Tb/s switch: 16 ports of 800GbE and 4,096 queues in a tree of port, class, group and queue, with deficit round robin at each level and one 256-byte cell per grant. Four instances of one hardened partition, `dqs_part`, each own four ports and grant two of them per cycle, 8 grants per cycle at 850 MHz in ASAP7. The top holds the queue-manager links, the egress credits and pause, 16 port shapers, the AXI4-Lite registers and four command FIFOs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed top dqs_top (top-route-16, on part-route-10's partition, before the top's repair stage, 552.96 x 127.44 um, the last top routed to its end): four partitions in a row, one command FIFO macro at the north end of the channel east of each, the last in the east margin, the top's logic in the north strip](runs/dqs_top_routed.png)

## State

The design is not signed off. Every miss is a row of signoff/pending with its figure and cause.

The RTL of both levels has the mends of the faults that simulation found after the second RTL freeze, and since commit c15979b the lock prefetch, the cancel swap, a dropped load's own load and the shaper's ceiling from the picks made. After the layout of part-route-9 the partition's RTL changed five more times:

- The lane pick takes the ready ports that were picked two cycles before ahead of its round robin, so an unshaped port beside shaped ports of its partition keeps 0.5 cells per cycle (8c15ba6). It got 0.333 and 0.452 in the two cases of the bench's egress phase before.
- The class nodes clear one cycle after the rest of the port, from a flop of `rst_n`, and the swap of a grant cancelled for group debt takes its select from S1 (3ec7c3e).
- The queue debt is tested for all 16 profiles beside the bypass (99f150a), which took the partition's worst setup path off the cancel.
- The choice takes a head's new group before its load, so a head event at a ready port that the lane pick passes over no longer leaves a lane idle (design review R5-7, R5-7b and R5-7c, merge 328df5c). The bench's unpicked_head phase loses 0 lanes in 256 rounds against 256, and its spent_new_group run 0 against 256 (r5-7-2).

The testbench passes 8 of its 12 runs on the main list and 8 of 12 on the class-7 ECO's list, on seeds 1 to 4 (r5-7-2). Workload runs at 6.800 G cells/s, also with the override on, and events, class7 and egress pass. In packet mode a choice still in debt after its quantum leaves its lane empty, so packet, pause, core_reset and drr fail. Seven attempts at that cause missed (debt-1 to debt-7), and the last one reached 8.000 grants per cycle only by forgiving debt beyond one quantum, which is not the ideal DRR scheduler. Gatesim, coverage and mutants cannot pass while the bench fails. The waits behind a dropped load and a load ahead of need that finds no free read cycle stay listed in signoff/pending. A new group after whose grant the class moves on to an active group that is not cached still waits one cycle for its load, which no test counts (specification, Rates).

The partition of the present RTL is routed with 0 violations (part-route-11): 40,045 synthesized cells in an outline of 125.712 x 103.140 um (12,966 um2 against the goal of 13,000 um2). It meets every timing, slew and capacitance limit as routed, so its repair stage changes nothing. Its sign-off run ends SIGNOFF OPEN with 25 checks passed, open only on the bench, coverage, mutants and gatesim rows of the debt cause: setup +6.60 ps, hold +16.4 ps at SS and +6.97 ps at FF, power 57.26 mW, IR drop 0.958% of 1.0% (part-signoff-15). `make signoff` from a clean checkout stopped in that repair stage before, since a repair with nothing to route left the router without a guide. It now goes on to the top (make-signoff-1). The top's floorplan for this partition has a north strip of 18 um and a south strip of 4.32 um, for a die of 552.96 x 125.55 um (69,424 um2 against 70,000 um2).

The partition before it is that of commit 99f150a's RTL, the RTL before the new-group change (part-route-10, built again on a new machine at ca35d46 with every figure equal). It is routed with 0 violations: 39,366 synthesized cells, an outline of 125.496 x 102.870 um (12,910 um2), 60.6% utilization. As routed it missed hold on 13 inputs and slew on one net at FF, and its repair stage fixed both. The repaired partition's sign-off run ends SIGNOFF OPEN with 24 checks passed, open only on the bench, coverage, mutants and gatesim rows of the debt cause: setup +1.08 ps, hold +1.26 ps at FF, power 57.25 mW, IR drop 0.958% of 1.0% (part-signoff-13, and part-signoff-14 on the rebuild). Its hand-off views are written and its scan chains shift (`make scan-shift-part`). The class-7 ECO on this layout uses 100 spare gates, routes clean in four reroute rounds, and closes the 12.2 ps that its logic costs at SS with 22 Vt swaps. Its LEF equals the signed one line for line (part-eco-11). Its sign-off run ends SIGNOFF OPEN with 24 checks passed, open only on the rows of the debt cause: setup +1.48 ps, hold +0.60 ps at FF, 56.48 mW, with equivalence, the frozen items, routing, DRC and LVS passed (part-eco-11). The top reassembled with it and flat timing after the ECO were not run, since no top of this partition was routed to its end.

The top on the present partition (top-route-18, in make-signoff-1) has no overflow at global route and +2.8 ps there, but its detailed route left 57 markers after pass 3, 38 of them in the north strip and 8 on M6 and M7 in the narrower south strip. The first round of its clean stage stayed at about 17 GB and ended at 66 violations. Its session then aborted on a corrupted heap, found in the router's write-back of pin access points, and hung. The cause has not been found, and `make signoff` hangs at `top-final` until that session is stopped. The top's repair stage, views and sign-off run, the class-7 ECO on this partition, flat timing and our own checks did not run on it, so no top of the present RTL is signed off.

The top on part-route-10's partition was routed with an 18 um north strip (top-route-16). Its sign-off run as routed, before the top's repair stage, failed on setup (-55.7 ps in the register block), hold (-18.4 ps at FF), slew on 14 pins, two routing markers and the die area (70,469 against 70,000 um2), with clock pin slew (95.1 ps) and IR drop (2.50% and 2.33%) open on their listed rows (top-signoff-12). A rebuild with a 17 um strip, which met the area goal, left 61 markers in the strip after the route's fourth pass against 25, and its clean round was stopped by the kernel at 46.8 GB (top-route-17).
The last complete set of layouts is of the RTL before the mends that followed the second freeze: the partition and its repair (part-route-4 to part-repair-9), the top (top-route-14) and the ECO (part-eco-5 to part-eco-8, top-eco-5). Their sign-off runs ended OPEN on the rows of signoff/pending, flat timing passed before and after the ECO, and the top missed clock pin slew (13 pins, worst 80.2 ps at TT against 60 ps) and IR drop (2.63% and 2.47% against 2.0%) after five attempts at each. The top's well check is a `tool:` row, with `make wells` standing in.

The table gives the specification's targets against what has been measured, with the run of each figure (records in [runs/](runs/index.rst), commit of each run in its record). Figures of part-route-11 and part-signoff-15 are of the present RTL's partition. Other layout figures without a mark are of part-route-10's partition, whose RTL lacks only the new-group change, and a figure of a layout of the RTL before the mends that followed the second freeze is marked (old).

| target | specification | before the ECO | after the ECO | runs |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1,176 ps) | partition +6.60 ps (part-signoff-15); top -55.7 ps as routed, before its repair stage (top-signoff-12); top +0.2 ps (old); flat +0.2 ps (old) | partition +1.48 ps (part-eco-11); top +0.2 ps (old); flat +0.2 ps (old) | part-signoff-15, top-signoff-12, top-signoff-11, flat-timing-8; part-eco-11, top-eco-5, flat-timing-eco-5 |
| hold at SS and FF | met | partition +16.4 ps SS, +6.97 ps FF (part-signoff-15); top -2.1 ps SS, -18.4 ps FF as routed (top-signoff-12); top +13.0 ps SS, +5.3 ps FF (old); flat +13.0 ps SS, +3.2 ps FF (old) | partition +0.60 ps FF (part-eco-11); top +13.0 ps SS, +5.3 ps FF (old); flat +13.0 ps SS, +2.4 ps FF (old) | as above |
| throughput, all ports backlogged | at least 6.8 G cells/s | 6.800 G cells/s (8.000 grants per cycle) | 6.800 G cells/s with the override on, on seeds 1 to 12 | bench `workload`, loads-1 |
| grants per cycle, every port backlogged in packet mode | 8 (no lane idle while a second eligible port exists) | 8.000 with no node in debt; at the reset quanta 7.141 with six-cell frames and 6.056 with 36-cell frames (debt cause) | the same | bench `packet` (bench-9), debt-4 to debt-7 |
| idle lanes in the pause run | none | 169.6 per 1,000 cycles on seed 1; drr 635 failed checks (debt cause); unpicked_head and its spent_new_group run 0 lanes in 256 rounds each (256 and 256 before the new-group change) | the same | bench `pause`, `drr`, `packet` (bench-9, r5-7-2) |
| grants per cycle, queues spread over the groups | 8 | 8.000 with 640 random queues, 2.000 in one partition with one queue a group | 8.000 and 2.000 with the override | bench `events` (loads-1) |
| status event to first command | at most 18 cycles | 8 cycles | 8 cycles | bench `latency` (loads-1) |
| per-queue served bytes against the ideal scheduler | within one quantum plus 256 bytes | 0 bytes in workload, order and six more runs; packet, pause and core_reset up to 9,216, 4,253 and 1,536 bytes against 1,280 on seed 1 (debt cause, bench-9) | the same, and the override run passes | bench-2, bench-4, loads-1, bench-9 |
| SLVT share of cells | at most 35% | partition 21.4% (old); top 0% (old) | partition 21.7% (old); top 0% (old) | `make targets` |
| partition starting utilization | 52% | 51.8% of synthesized cells and macros at placement, 61% routed (part-route-11) | unchanged | CI's floorplan check, part-route-11 |
| channels between partitions | at most 12 um | 11.88 um, die 537.4 x 124.2 um (old); die 552.96 x 127.44 um on part-route-10's partition, 70,469 um2 against the goal of 70,000 (top-signoff-12), and 552.96 x 126.36 um with a 17 um north strip, whose route did not finish (top-route-17); 11.664 um channels and a die of 552.96 x 125.55 um (69,424 um2) on the present partition, whose route has not ended (top-route-18) | unchanged | top-route-14, top-route-16, top-route-17, top-route-18 |
| partition outline | about 114 x 93 um | 125.712 x 103.140 um (12,966 um2, goal at most 13,000) (part-route-11); 125.5 x 102.9 um (part-route-10) | 122.5 x 100.4 um, LEF equal line for line (old) | part-signoff-15, part-eco-5 |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, routing, DRC and LVS passed (part-signoff-15); top on M2 to M7 (old) | as before (old) | part-route-11, top-signoff-11, part-eco-7 |
| slew and clock pin slew | 320 ps, 60 ps at TT | partition passes as routed, clock pin slew 46.6 ps (part-signoff-15); top 14 pins over the slew limit and 14 clock pins over 60 ps, worst 95.1 ps, before its repair stage (top-signoff-12), 13 clock pins, worst 80.2 ps (old) | partition passes (old); top as before (old) | part-signoff-15, top-signoff-12, top-signoff-11, part-eco-7 |
| scan chains | at most 800 flops | partition 8 of 627 to 628 flops (part-route-10), top 756, 756, 756 and 89 (old) | unchanged (old) | `make scan-shift-part`, `scan-shift-top` |
| cells | partition 24,000, top 13,000 | partition 39,366 synthesized and 45,741 placed with taps, spares and hold buffers (part-route-10), 40,045 synthesized from the present RTL (part-signoff-15); top 19,325 synthesized (top-grt-3, an estimate run) | partition 35,299 synthesized from the patched RTL (old) | part-signoff-15, part-signoff-13, top-grt-3, part-eco-7 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.958% (part-signoff-15); top 2.50% (VDD), 2.33% (VSS) (top-signoff-12), 2.63% and 2.47% (old) | partition 0.96% (old); top 2.60%, 2.44% (old) | part-signoff-15, top-signoff-12, top-signoff-11, top-eco-5 |
| flat timing with extracted parasitics | met at SS and FF | met on the old layouts: setup +0.2 ps, hold +13.0 ps at SS and +3.2 ps at FF | met on the old layouts: hold +2.4 ps at FF | flat-timing-8, flat-timing-eco-5 |

Figures that rest on the register-file macros use their typical-only Liberty view (10% derate) and are estimates, and so are the IR-drop figures, which take each register file at 1.0 mW and each bump as a 16 um pad.

## Releases and freezes

Release 1.0 is commit ab98411, whose `make signoff` from a clean clone rebuilt every level equal to the signed databases of that time (release-1). The RTL was first frozen at commit 50ec5b3 and again at commit 8be0ec9, and it was reopened for the faults above. The class-7 override stays an ECO on the routed partition, with its RTL change as the patch in eco/.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. The Murphi models need `rumur` (Debian package `rumur`). Nothing else is installed by the project.

## Test command

CI runs `bash .ci/run`, which runs `make ci`:

- `signoff run --only lock,design,bench,coverage` on `signoff/dqs_top.toml` and `signoff/dqs_part.toml`;
- the partition flow through placement (`make part-place`), with `make check-floorplan` and its self-test on a bad input;
- `signoff run --early` on the placed partition and on the top's synthesized netlist (on the partition's views from placement).

The bench's failing runs (packet, pause, core_reset and drr) are listed in signoff/pending with their figures, so the bench check ends OPEN. Coverage is measured only when every run passes, so it is listed too and has no figure yet. Mutants will join CI once the bench passes.

## Make targets

| target | what it does |
|---|---|
| `make bench` | the testbench runs on the RTL (Verilator) |
| `make part-synth`, `part-floorplan`, `part-place`, `part-cts`, `part-grt`, `part-route`, `part-final` | the partition through the flow, each stage saved |
| `make part-views` | the partition's LEF and its Liberty views at SS, TT and FF, one session a corner, from the routed database |
| `make top-abstract` | the partition's views from its clock-tree or placed database, for work on the top before the partition is routed |
| `make top-synth` ... `top-final`, `top-views` | the top through the flow, on the routed partition's views (`TOP_PART_SOURCE=placed` for the earlier ones) |
| `make top-repair` | an ECO on the routed top (ORFS variant `repair`): slew, capacitance, setup and hold repaired with the unchanged cells locked, and only the changed nets routed again |
| `make check-floorplan`, `check-floorplan-selftest` | holds the placed partition to the floorplan and scan targets |
| `make signoff` | both levels to GDS with their hand-off views, the class-7 ECO and the reassembled top, the sign-off command on the four configurations and the checks below (about seven hours, outside CI); each step logs into build/signoff/logs |
| `make model`, `model-selftest` | the Murphi models of the QM link and the port pipeline |
| `make pictures` | the small layout pictures in runs/ |
| `make eco-rtl` | the class-7 ECO's RTL: a copy of rtl/ in build/eco_rtl/ with the patch in eco/ applied, stopping when a hunk does not apply cleanly |
| `make eco-bench`, `eco-xprop` | the testbench runs of designs/dqs_top_eco.json and the four-state simulation, on that copy |
| `make eco-cells` | Yosys maps one port scheduler from rtl/ and from the copy alike, for the size of the change |
| `make part-eco-synth` | the flow's synthesis of the patched RTL, in the partition's ORFS variant `eco`, which the ECO's layout is proved against |
| `make part-eco` | the class-7 ECO on the signed routed partition (variant `eco`): spare gates rewired by script from the nets that eco/class7_nets.py finds in the database's netlist, only the changed nets routed again, to GDS; sign-off by signoff/dqs_part_eco.toml |
| `make part-eco-views`, `part-eco-lef` | the ECO'd partition's views in build/dqs_part/views_eco, and the line-by-line comparison of its LEF with the signed one (self-test `part-eco-lef-selftest`) |
| `make top-eco` | the signed top reassembled with the ECO'd partition (top variant `eco`): the database read again from the signed top's DEF with the ECO'd partition's LEF, the netlist and parasitics copied unchanged, the GDS merged again; sign-off by signoff/dqs_top_eco.toml |
| `make flat-timing-eco` | flat timing on the sign-off runs of the ECO'd partition and the reassembled top |
| `make views` | the hand-off views of both levels before and after the ECO: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and the SDC of each mode (doc/integration.rst) |

`make signoff` (scripts/signoff.sh) runs each build stage at the thread count of the run that made the signed layout, since the routers repeat exactly only at one count: the partition's route at 8 threads, its repair at 5 and its ECO at 6, and the top's placement and tree at 4, its route at 6 and its repair at 4. The partition's repair reads sign-off's extraction of the routed partition, which the script makes first (build/signoff/part_base). After the partition's views, the top is built beside the partition's sign-off run, then the ECO alone, since its reroute rounds need most of the machine's memory, and then the other sign-off runs and our own checks. A stopped run goes on where it stopped: each step that ended leaves a stamp with a checksum of the committed files that it can read, so a new record or document rebuilds nothing (runs/signoff.csv reruns only the sign-off runs, whose record check reads it), a change to the top's files rebuilds no partition stage, and a change to the repair or ECO scripts leaves the top's route standing. With uncommitted changes every step runs.

A stage of either flow is rerun when the content of its settings, hooks, constraints, RTL or partition views changes, and not when only their dates do: ORFS follows the dates of its hooks, so each hook takes the date of its stage's checksum file. The top's detailed route stops after pass 3 (`TOP_ROUTE_END_ITER`, counted from 0, empty for no limit) with its violations left in the database, and `make top-route-clean`, which `make top-final` runs, then reroutes only the nets that the router's last report names, and the held nets with wires over their cells within 5 um of a marker, with every other net held. When violations are left after its last round, it keeps the database with the fewest, so that sign-off judges them (`TOP_CLEAN_KEEP=0` makes it fail instead; runs/top-route-7.rst, runs/top-route-clean-2.rst). `make part-repair` is an ECO stage on the routed partition (ORFS variant `repair`). It repairs slew, splits the loads of a net that stays over the slew limit, repairs setup and hold on failing paths and routes only the changed nets, with every other net held, and then makes Vt swaps, which keep every wire (runs/part-repair-3.rst, runs/part-route-10.rst). When it changes no net, its route is left out and the router's checker still compares the whole partition with the routed database. With `PART_REPAIR_EDITS=0` it makes the Vt swaps alone (runs/part-repair-11.rst). `PART_VARIANT=repair` makes the views, the top's GDS, the scan and well checks, the class-7 ECO and `make signoff` take the repaired database instead of the routed one, and `TOP_VARIANT=repair` does the same for the top. Both are the default, and the sign-off configurations name the same variants. `PART_VARIANT=base` and `TOP_VARIANT=base` (`-D part_variant=base`, `-D top_variant=base` for the command alone) take the databases as the route left them. The ECO stages' routes draw the held nets' shapes near the routed nets as obstructions, and a route that leaves markers is followed by up to eight more rounds (`ECO_REROUTE_ROUNDS`), each ending after the router's iteration 4 (`ECO_REROUTE_PASSES`), each a session of its own, that reroute the nets the markers name (runs/part-repair-4.rst, runs/part-repair-9.rst). A database that the router reports clean is checked once more by the router's checker in a fresh session, and a marker on a net that the stage routed starts another round.

## Our own checks

The sign-off command does not measure these, except `make wells`, which stands in where the command's own check fails on the hierarchy. Each has a self-test (`make NAME-selftest`) that shows it failing on the bad inputs in tests/cases/.

| target | what it checks |
|---|---|
| `make scan-shift-part`, `scan-shift-top` | traces every scan chain in the final netlist against the flow's order file, then shifts a random pattern through all of them in Icarus with `scan_en` high; at the top the partitions' 32 chains are shifted through the linked partition netlist |
| `make xprop` | a four-state Icarus simulation of the top, through reset, traffic and AXI accesses, in which no control output may be unknown after reset; it runs on Yosys's elaboration of the RTL, because Icarus 13 cannot read variable selects into packed struct members |
| `make targets` | partition starting utilization (synthesized cells and macros over the core), channel width between the partitions, and the SLVT share of cells at each level |
| `make wells` | every n-well piece of the top's and the partition's GDS is overlapped by a tap cell at some depth; it stands in for the command's well check at the top, which does not see the taps inside the partition instances |
| `make flat-timing` | both levels flat in sta with extracted parasitics, one session a mode and corner (SS and FF, setup and hold), with the clock skew across the boundary and the spread of the port registers' clock arrival |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the reference model, the register-file models and the Murphi models |
| tb/ | the testbench |
| constraints/ | the SDC of each level and mode |
| flow/ | the flow settings and Tcl hooks of each level |
| signoff/ | the sign-off configurations, the specification's limits and the pending list |
| scripts/ | checks and pictures of the project's own |
| eco/ | the class-7 ECO's RTL patch, the net finder of its layout stage and their make targets |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and the records of runs |
| tests/ | the four-state testbench and the self-test inputs of our own checks |
