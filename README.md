# dqs_top: DRR dequeue scheduler of a traffic-manager pipe

`dqs_top` schedules the dequeue of one traffic-manager pipe of a 102.4 Tb/s switch: 16 ports of 800GbE and 4,096 queues in a tree of port, class, group and queue, with deficit round robin at each level and one 256-byte cell per grant. Four instances of one hardened partition, `dqs_part`, each own four ports and grant two of them per cycle, 8 grants per cycle at 850 MHz in ASAP7. The top holds the queue-manager links, the egress credits and pause, 16 port shapers, the AXI4-Lite registers and four command FIFOs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed top dqs_top (top-route-19 after its repair stage, 552.96 x 126.36 um): four partitions in a row, one command FIFO macro at the north end of the channel east of each, the last in the east margin, the top's logic in the north strip](runs/dqs_top_routed.png)

## State

The design is not signed off. Every miss is a row of signoff/pending with its figure and cause. The layout of both levels is of the present RTL, before and after the class-7 ECO, and was built with the make targets of `make signoff`, one at a time and in its order: the partition at 03a2ee7 (make-signoff-1), and the top, the ECO and the reassembled top at 041af5d to 2c0b816 (make-signoff-2).

- **Partition** (part-route-11). 40,045 synthesized cells in an outline of 125.712 x 103.140 um, routed with 0 violations, and unchanged by its repair stage. Its sign-off run ends SIGNOFF OPEN with 25 checks passed, open only on the bench, coverage, mutants and gatesim rows of the debt cause (part-signoff-15).
- **Class-7 ECO** (part-eco-12). 102 spare gates, routed clean, with 28 Vt swaps that close the 20.8 ps that its logic costs at SS. Its LEF equals the signed one, and its sign-off run ends OPEN on the same four rows, with equivalence and the frozen items passed.
- **Top** (top-route-19). A die of 552.96 x 126.36 um with an 18.9 um north strip, routed on the partition's views, then repaired. Its sign-off run fails on one pin over the slew limit (342.5 ps against 320 ps, on a 201 um reset net that the repair stage routed again). It is open on two routing markers, on the drop of its grid, on clock pin slew and on the well check's `tool:` row, beside the rows of the debt cause (top-signoff-14). The slew pin has a row of its own in signoff/pending since that run. The two markers are an M7 short of an egress hold buffer's net against a VSS strap under `u_part3`, and an M2 spacing of a FIFO write-mask tie net at `u_part3`'s edge. The same net as the short also breaks one DRC rule and the LVS short check.
- **Reassembled top** (top-eco-6). The top with the ECO'd partition has the same misses as the top. Its sign-off run read the slew pin's new row of signoff/pending and ends SIGNOFF OPEN, with equivalence and the frozen items passed.
- **Flat timing** passes before and after the ECO (flat-timing-9, flat-timing-eco-6).

The RTL holds the mends of the faults that simulation found after the second RTL freeze. The testbench passes 8 of its 12 runs on the main list and 8 of 12 on the class-7 ECO's list (r5-7-2). Workload runs at 6.800 G cells/s, also with the override on, and events, class7 and egress pass. In packet mode a choice still in debt after its quantum is cancelled and its lane left empty, so packet, pause, core_reset and drr fail. With every port backlogged in packet mode at the reset quanta, the block grants 7.141 cells per cycle with six-cell frames and 6.056 with 36-cell frames, against 8. Seven attempts at that cause missed (debt-1 to debt-7). Gatesim, coverage and mutants cannot pass while the bench fails. Three waits of a port for a group load are listed in signoff/pending, as the specification's Rates section states them.

`make signoff` builds every level from a clean checkout and runs the sign-off command and our own checks on them. A route session of the top's clean stage or of an ECO's reroute rounds that aborts and hangs is stopped, so that its step fails instead of hanging. Its steps have been run one at a time on the present layouts, and `make signoff` has not been run end to end on the present commit. Since only a PASS signs a level off, it ends with a failure while any row of signoff/pending stays open.

The table gives the specification's targets against what has been measured, with the run of each figure (records in [runs/](runs/index.rst), commit of each run in its record). Every layout figure is of the present RTL.

| target | specification | before the ECO | after the ECO | runs |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1,176 ps) | partition +6.60 ps; top +2.1 ps; flat +2.1 ps | partition +5.58 ps; top +2.1 ps; flat +2.1 ps | part-signoff-15, top-signoff-14, flat-timing-9; part-eco-12, top-eco-6, flat-timing-eco-6 |
| hold at SS and FF | met | partition +16.4 ps SS, +6.97 ps FF; top +27.8 ps SS, +1.65 ps FF; flat +21.3 ps SS, +1.7 ps FF | partition +6.97 ps FF; top +27.8 ps SS, +1.65 ps FF; flat +21.5 ps SS, +1.7 ps FF | as above |
| throughput, all ports backlogged | at least 6.8 G cells/s | 6.800 G cells/s (8.000 grants per cycle) | 6.800 G cells/s with the override on, on seeds 1 to 12 | bench `workload`, loads-1 |
| grants per cycle, every port backlogged in packet mode | 8 (no lane idle while a second eligible port exists) | 8.000 with no node in debt; at the reset quanta 7.141 with six-cell frames and 6.056 with 36-cell frames (debt cause) | the same | bench `packet` (bench-9), debt-4 to debt-7 |
| idle lanes in the pause run | none | 169.6 per 1,000 cycles on seed 1; drr 635 failed checks (debt cause); unpicked_head and its spent_new_group run 0 lanes in 256 rounds each | the same | bench `pause`, `drr`, `packet` (bench-9, r5-7-2) |
| grants per cycle, queues spread over the groups | 8 | 8.000 with 640 random queues, 2.000 in one partition with one queue a group | 8.000 and 2.000 with the override | bench `events` (loads-1) |
| status event to first command | at most 18 cycles | 8 cycles | 8 cycles | bench `latency` (loads-1) |
| per-queue served bytes against the ideal scheduler | within one quantum plus 256 bytes | 0 bytes in workload, order and six more runs; packet, pause and core_reset up to 9,216, 4,253 and 1,536 bytes against 1,280 on seed 1 (debt cause, bench-9) | the same, and the override run passes | bench-2, bench-4, loads-1, bench-9 |
| SLVT share of cells | at most 35% | partition 21.4%, top 0% | not measured | `make targets` (make-signoff-2) |
| partition starting utilization | 52% | 51.8% of synthesized cells and macros at placement, 61% routed | unchanged | CI's floorplan check, part-route-11 |
| channels between partitions | at most 12 um | 11.664 um, die 552.96 x 126.36 um (69,872 um2, goal at most 70,000) | unchanged | `make targets`, top-signoff-14 |
| partition outline | about 114 x 93 um | 125.712 x 103.140 um (12,966 um2, goal at most 13,000) | unchanged, LEF equal line for line | part-signoff-15, part-eco-12 |
| routing layers, routing, DRC and LVS | partition M1 to M6, top M1 to M7 | partition on M2 to M6, routing, DRC and LVS passed; top on M2 to M7 with two routing markers, one DRC marker and one short on the net of one of them | partition passed; top as before | part-signoff-15, top-signoff-14, part-eco-12 |
| slew and clock pin slew | 320 ps, 60 ps at TT | partition passes, clock pin slew 46.6 ps; top one pin at 342.5 ps, clock pin slew 122.0 ps on 20 of 2,405 pins | partition passes, 46.6 ps; top as before | part-signoff-15, top-signoff-14, part-eco-12 |
| scan chains | at most 800 flops | partition 8 chains of 628 to 629 flops; top 4 chains of 772, 772, 772 and 89 flops, and all 36 chains at its pins shifted | unchanged | `make scan-shift-part`, `scan-shift-top` (make-signoff-2) |
| cells | partition 24,000, top 13,000 | partition 40,045 synthesized; top 19,325 synthesized, 25,649 placed | partition 40,679 synthesized from the patched RTL | part-signoff-15, top-signoff-14, part-eco-12 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.958%; top 3.44% (VDD, at `u_fifo3`), 2.22% (VSS) | partition 0.96%; top 3.44% (VDD), 2.19% (VSS) | part-signoff-15, top-signoff-14, part-eco-12, top-eco-6 |
| flat timing with extracted parasitics | met at SS and FF | met: setup +2.1 ps, hold +21.3 ps at SS and +1.7 ps at FF | met: setup +2.1 ps, hold +21.5 ps at SS and +1.7 ps at FF | flat-timing-9, flat-timing-eco-6 |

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

`make signoff` (scripts/signoff.sh) runs each build stage at the thread count of the run that made the signed layout, since the routers repeat exactly only at one count: the partition's route at 8 threads, its repair at 5 and its ECO at 6, and the top's placement and tree at 4, its route at 12 and its repair at 8. Each repair stage reads sign-off's extraction of its routed level, which the script makes first (build/signoff/part_base and build/signoff/top_base). After the partition's views, the top is built beside the partition's sign-off run, then the ECO alone, since its reroute rounds need most of the machine's memory, and then the other sign-off runs and our own checks. A stopped run goes on where it stopped: each step that ended leaves a stamp with a checksum of the committed files that it can read, so a new record or document rebuilds nothing (runs/signoff.csv reruns only the sign-off runs, whose record check reads it), a change to the top's files rebuilds no partition stage, and a change to the repair or ECO scripts leaves the top's route standing. With uncommitted changes every step runs.

A stage of either flow is rerun when the content of its settings, hooks, constraints, RTL or partition views changes, and not when only their dates do: ORFS follows the dates of its hooks, so each hook takes the date of its stage's checksum file. The top's detailed route stops after pass 3 (`TOP_ROUTE_END_ITER`, counted from 0, empty for no limit) with its violations left in the database, and `make top-route-clean`, which `make top-final` runs, then reroutes only the nets that the router's last report names, and the held nets with wires over their cells within 1 um of a marker, with every other net held. Every pin's stored access points are cleared before each route session, and a session that aborts and hangs in its signal handler is stopped a minute later (scripts/watch_abort.sh), so that the stage fails instead of hanging. When violations are left after its last round, it keeps the database with the fewest, so that sign-off judges them (`TOP_CLEAN_KEEP=0` makes it fail instead; runs/top-route-7.rst, runs/top-route-clean-2.rst). `make part-repair` is an ECO stage on the routed partition (ORFS variant `repair`). It repairs slew, splits the loads of a net that stays over the slew limit, repairs setup and hold on failing paths and routes only the changed nets, with every other net held, and then makes Vt swaps, which keep every wire (runs/part-repair-3.rst, runs/part-route-10.rst). When it changes no net, its route is left out and the router's checker still compares the whole partition with the routed database. With `PART_REPAIR_EDITS=0` it makes the Vt swaps alone (runs/part-repair-11.rst). `PART_VARIANT=repair` makes the views, the top's GDS, the scan and well checks, the class-7 ECO and `make signoff` take the repaired database instead of the routed one, and `TOP_VARIANT=repair` does the same for the top. Both are the default, and the sign-off configurations name the same variants. `PART_VARIANT=base` and `TOP_VARIANT=base` (`-D part_variant=base`, `-D top_variant=base` for the command alone) take the databases as the route left them. The ECO stages' routes draw the held nets' shapes near the routed nets as obstructions, and a route that leaves markers is followed by up to eight more rounds (`ECO_REROUTE_ROUNDS`), each ending after the router's iteration 4 (`ECO_REROUTE_PASSES`), each a session of its own, that reroute the nets the markers name (runs/part-repair-4.rst, runs/part-repair-9.rst). A database that the router reports clean is checked once more by the router's checker in a fresh session, and a marker on a net that the stage routed starts another round.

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
