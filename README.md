# dqs_top: DRR dequeue scheduler of a traffic-manager pipe

`dqs_top` schedules the dequeue of one traffic-manager pipe of a 102.4 Tb/s switch: 16 ports of 800GbE and 4,096 queues in a tree of port, class, group and queue, with deficit round robin at each level and one 256-byte cell per grant. Four instances of one hardened partition, `dqs_part`, each own four ports and grant two of them per cycle, 8 grants per cycle at 850 MHz in ASAP7. The top holds the queue-manager links, the egress credits and pause, 16 port shapers, the AXI4-Lite registers and four command FIFOs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed top dqs_top (top-route-14, 537.4 x 124.2 um): four partitions in a row, one command FIFO macro at the north end of the channel east of each, the last in the east margin, the top's logic in the north strip](runs/dqs_top_routed.png)

![routed partition dqs_part (part-route-4), with the queue and group register files along its south half](runs/dqs_part_routed.png)

The design is not signed off. Simulation found faults in the frozen RTL, and the RTL was reopened for them (see RTL freeze). The top's three faults, egress credit and shaper tokens reserved for three grants, a transfer caught by a core reset answered OKAY with the previous response, and the raw `arst_n` in the AXI slave's acceptance, are mended at commit 4388321 (top-faults-1). Of the partition's two, the group loads that left lanes idle are mended in the port scheduler (a write-through group cache and one-cycle loads started by the arriving head, loads-1), and a choice still in debt after its quantum still leaves its lane empty. The testbench has a run or a phase for each fault, and it judges the idle-lane rule in every cycle from the fixed event times of the specification (bench-4, bench-7). 8 of its 12 runs pass on the main list and 7 on the ECO's, with workload at 6.800 G cells/s, 6.800 also with the class-7 override. packet, pause, core_reset and drr fail for the debt cause, and class7 on the ECO's list for the wait after a locked packet, each on a row of signoff/pending. With every port backlogged in packet mode the block grants 7.140 cells per cycle (six-cell frames) and 6.058 (36-cell frames) against 8. A fourth attempt at the debt cause, pass counters and masks in the choice, reached 8.000 and 7.992 grants per cycle and passed pause and drr, but it placed at -229.5 ps with 29% more cell area, so it is not taken (debt-4). A fifth, with debt bits beside the active bits and the children that leave debt first kept in flops, granted 8.000 in both packet phases but grew the partition by 45%, placed at -288.7 ps and failed two bench runs, so it is not taken either (debt-5). A sixth found where the fifth's cells go and replaced its S2 checks with holds, and still grew the partition by 52% and placed at -229.2 ps (debt-6). After six attempts the debt cause stands as a listed miss with its best figures, and the layout of both levels goes on from the present RTL. Since the bench fails, gatesim, coverage and mutants cannot pass either. Four smaller losses of the group loads are stated in the specification as limits and listed in signoff/pending: a lane idles for one to three cycles after a locked packet whose group is no longer the port's choice (139 lanes after 169 locked packets in the packet run), for one cycle when a head for an uncached group that becomes the choice reaches a ready port that was not picked (256 in 256 rounds), for one cycle behind a load that was dropped (found by the port model, model-3, and 124 lanes in 124 rounds in the packet run), and for one pick or more when head events take every free read cycle (design review, R5-4 and R5-7, bench-7). The class7 run judges the grant after a locked packet only when class 7's head events have reached the port by its pick (3 of 3 grants on seed 1). The idle-lane rule keeps flagging the cycle after a head's own load, in which the port's load ahead of need can only start, because the specification lists that wait as a limit (337 lanes of packet on seed 1, bench-7).

The layouts and figures below are of the RTL before these mends, and both levels and the class-7 ECO need a new layout run, which has not been finished. The mended partition is routed clean at -17.3 ps (part-route-7), and its repair stage sized setup to -1.9 ps before its route, but after its reroute rounds, clean against the routed database, the flow's extraction reads -20.1 ps (part-repair-10). The partition's timing is therefore not closed, and its views, the top, the ECO and the sign-off runs of the mended RTL do not exist yet. The mended partition places at -44.8 ps before its tree, against -94.5 ps for the frozen RTL (loads-1), and the mended top at -4.3 ps on the partition's placed views (top-faults-1). On those layouts every level's sign-off run, before and after the ECO, ends OPEN, with each failure on a row of signoff/pending (part-signoff-8, top-signoff-11, part-eco-7, top-eco-5), and flat timing passes before and after the ECO (flat-timing-8, flat-timing-eco-5).

The partition was routed on the reopened RTL with no router violation (part-route-4, rebuilt unchanged as part-route-5 and part-route-6), and its repair stage, an ECO on the routed database, is the signed variant. Its sign-off run passes every check but the bench's: setup +0.13 ps and hold +3.7 ps at FF in both modes, DRC, LVS, routing, electrical, clocks, equivalence, power (56.0 mW at SS, an estimate on the register files' typical views) and static IR drop (0.96% of its 1.0%) (part-repair-9, part-signoff-7). Its run ends OPEN on the bench, gatesim, coverage and mutants rows of signoff/pending alone, which the debt cause holds open (part-signoff-8).

The top's signed variant is its repair stage too, on a floorplan with one command FIFO at the north end of the channel east of each partition and the last FIFO in an east margin as wide as a channel (die 537.4 x 124.2 um). The former floorplan put two FIFOs in the middle channel, and 16 of the 18 router markers that its route kept lay where the lower FIFO's wires passed the upper one's pins (top-route-clean-2). The top's SDC sets the cells' 320 ps slew limit on the whole design, so that the wires to the partitions' pins are repaired too, since the partitions' views carry no pin limit and 169 of those pins were over it (flat-timing-7). The flow's repair after global routing works to a 25% slew margin, because its estimate read the routed top's slew 19% low on average, and the tree is built from sink clusters of at most 15 pins within 25 um. The route ends clean after the clean route's two rounds, and the repair stage, an ECO on that database, added 169 cells, resized 10 and routed them clean (top-route-14). Its sign-off run passes setup (+0.2 ps at SS), hold (+13.0 ps at SS, +5.3 ps at FF), port skew (23.4 ps), routing, slew, DRC, the LVS shorts, equivalence, crossings, power and the goals (top-signoff-11). It misses on clock pin slew (13 pins, worst 80.2 ps at TT, on one leaf whose sinks spread over about 140 um of the north strip), on IR drop (2.63% on VDD and 2.47% on VSS against 2.0%) and on the wells item, a `tool:` row. Clock pin slew has had five attempts (top-repair-3, top-repair-6, top-repair-7, top-route-14, top-route-15) and IR drop five (top-place-3, top-signoff-3, top-ir-3, top-ir-4, top-ir-5). The wells item was tried again on this top and gave the same 1,936 pieces, while `make wells` finds none untapped (top-lvs-1, wells-1). Flat timing on both levels' signed layouts passes in both modes at SS and FF: setup +0.2 ps and hold +13.0 ps at SS, hold +3.2 ps at FF, the partitions' flops 1.1 to 30.6 ps later than the top's registers beside them, and no pin inside the partitions or at the top's cells over the slew limit (flat-timing-8). The top before this floorplan (top-repair-8, release 1.0) met timing with 18 router markers and 7 slew pins.

The class-7 ECO runs on the signed partition's routed database, on 111 spare gates with no cell moved or removed, and its route ends clean against that database in six rounds, in 64 min against about 88 min for a rebuild (part-eco-5). A net that the ECO's route took up again whole came out over the slew limit (28 pins at SS, worst 352 ps), so a slew step after the reroute rounds now buffers such nets on the extracted database and routes the changed nets. It added one buffer and took the worst slew to 301.4 ps (part-eco-7, run on part-eco-5's database), and a whole `make part-eco` with it gave the same routes, buffer and figures (part-eco-8). The Vt repair then runs on the clean database, and setup is met (+7.0 ps). The ECO'd partition's sign-off run passes every check but the bench rows of the debt cause and the checks that follow them: routing, DRC, LVS, electrical, equivalence with the patched RTL, the frozen outline, pins, placement and clock tree, power and IR drop (part-eco-7). make top-eco reads the repaired top of top-route-14 again from its DEF with the ECO'd partition's abstract, and merges the ECO'd layout into its GDS. Its sign-off run passes the frozen check (every cell, wire, pin and the outline of the top as signed), gives the top's timing (setup +0.2 ps, hold +5.3 ps at FF) and IR drop of 2.60% and 2.44% with the ECO'd partitions, and ends OPEN on the pending rows (top-eco-5). Until top-eco-4 the database was a copy of the signed one, which the command refused as its own frozen start. Flat timing after the ECO passes too, at SS and FF in both modes: setup +0.2 ps and hold +13.0 ps at SS, hold +2.4 ps at FF (flat-timing-eco-5). On the laid-out ECO the workload run with the override on gives 6.783 G cells/s against the goal of 6.8, the slots lost to group loads where class 7's queues appear one by one (class7-throughput-1, class7-throughput-2). The port scheduler of loads-1 loses none and gives 6.800 with the override in the RTL, and it waits for the next layout run. The hand-off views of both levels are written by `make views` and `make signoff`. On the layouts of this revision they were written by the targets one at a time (top-eco-5).

The table gives the specification's targets against what has been measured before and after the ECO, with the run that measured each figure (records in [runs/](runs/index.rst), commit of each run in its record).

| target | specification | before the ECO | after the ECO | runs |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1,176 ps) | partition +0.13 ps; top +0.2 ps; flat +0.2 ps | partition +7.0 ps; top +0.2 ps; flat +0.2 ps | part-signoff-7, top-signoff-11, flat-timing-8; part-eco-7, top-eco-5, flat-timing-eco-5 |
| hold at SS and FF | met | partition +26.0 ps SS, +3.7 ps FF; top +13.0 ps SS, +5.3 ps FF; flat +13.0 ps SS, +3.2 ps FF | partition +26.5 ps SS, +3.4 ps FF; top +13.0 ps SS, +5.3 ps FF; flat +13.0 ps SS, +2.4 ps FF | as above |
| throughput, all ports backlogged | at least 6.8 G cells/s | 6.800 G cells/s (8.000 grants per cycle) | 6.800 G cells/s with the override on in the RTL of loads-1, on seeds 1 to 12; 6.783 on the laid-out ECO | bench `workload`, part-signoff-3, part-eco-7, class7-throughput-1, loads-1 |
| grants per cycle, every port backlogged in packet mode | 8 (no lane idle while a second eligible port exists) | 7.140 with six-cell frames, 6.058 with 36-cell frames, 1,231.0 idle lanes per 1,000 cycles (open, debt cause; debt-4 to debt-6 reached 8.000 in the RTL only) | the same | bench `packet` (bench-4, loads-1, bench-7), debt-4 to debt-6 |
| idle lanes in the pause run | none | 202.8 per 1,000 cycles on seed 1; drr 683 failed checks, idle lanes beside ports in packet mode (open, debt cause and the wait after a locked packet) | the same | bench `pause`, `drr` (bench-4, loads-1, bench-7) |
| grants per cycle, queues spread over the groups | 8 | 8.000 with 640 random queues, 2.000 in one partition with one queue a group (7.993 and 1.998 before loads-1) | 8.000 and 2.000 with the override (7.842 before) | bench `events` (bench-4, loads-1) |
| status event to first command | at most 18 cycles | 8 cycles (10 on the laid-out RTL) | 8 cycles (10 on the laid-out ECO) | bench `latency` (bench-2, loads-1), part-eco-5 |
| per-queue served bytes against the ideal scheduler | within one quantum plus 256 bytes | 0 bytes in workload, order and six more runs on seeds 1 to 4; packet, pause and core_reset up to 9,216, 4,166 and 1,536 bytes against 1,280 on seed 1 (open after four attempts at the cause) | the same, and the override run passes | bench-2, bench-4, loads-1, debt-1 to debt-4, mode-1, class7-bench-1 |
| SLVT share of cells | at most 35% | partition 21.4% (9,208 of 43,039 cells), top 0% | partition 21.7% (9,348 of 43,040), top 0% | `make targets` on part-repair-9 and top-route-14, and on part-eco-8 and top-eco-5 (top-eco-5) |
| partition starting utilization | 52% | 51.9% of synthesized cells and macros (55.1% after the floorplan's repair, 61.8% routed) | unchanged | `make targets` on part-route-4, part-signoff-3 |
| channels between partitions | at most 12 um | 11.88 um, one FIFO in each and one in an east margin of that width, die 537.4 x 124.2 um (66,746 um2, goal at most 70,000) | unchanged | top-route-14, top-signoff-11 |
| partition outline | about 114 x 93 um | 121.6 x 99.6 um (12,116 um2, goal at most 13,000) | unchanged, LEF equal line for line | part-route-4, part-eco-5 |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, routing, DRC and LVS passed; top on M2 to M7, routing and DRC passed | partition routing, DRC and LVS passed; top as before, and its frozen layout passed | part-signoff-7, top-signoff-11, part-eco-7, top-eco-5 |
| slew and clock pin slew | 320 ps, 60 ps at TT | partition passes; top slew passes, the partitions' pins included, and 13 clock pins are over 60 ps (worst 80.2 ps) | partition passes (worst 301.4 ps); top as before | part-signoff-7, top-signoff-11, flat-timing-8, part-eco-7, top-eco-5 |
| scan chains | at most 800 flops | partition 8 of 624 to 625 flops, top 756, 756, 756 and 89 beside the partitions' 32 | unchanged, no spare flop on a chain; every chain shifted in simulation on part-eco-8 and on top-route-14 with it | `make scan-shift-part`, `scan-shift-top` (top-eco-5) |
| cells | partition 24,000, top 13,000 | partition 35,874 synthesized, 45,315 routed with 432 spare cells; top 16,442 synthesized, 22,770 placed after repair | partition 35,299 synthesized from the patched RTL, one buffer added in layout | part-signoff-3, top-signoff-11, part-eco-7 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.96% (6.0 mV); top 2.63% (VDD), 2.47% (VSS) with the partitions at 56 mW each; all estimates with 1.0 mW added to each register file | partition 0.96%; top 2.60% (VDD), 2.44% (VSS) | part-signoff-7, top-signoff-11, part-eco-7, top-eco-5 |
| flat timing with extracted parasitics | met at SS and FF | met: functional setup +0.2 ps and hold +13.0 ps at SS, hold +3.2 ps at FF, shift mode met at SS and FF, port registers 24.9 ps from their mean (limit 58.8 ps), no pin over the slew limit | met: functional setup +0.2 ps and hold +13.0 ps at SS, hold +2.4 ps at FF, shift mode met, port registers 24.9 ps from their mean | flat-timing-8, flat-timing-eco-5 |

Figures that rest on the register-file macros use their typical-only Liberty view (10% derate) and are estimates, and so are the IR-drop figures, which take each register file at 1.0 mW and each bump as a 16 um pad.

## Release 1.0

Release 1.0 is the commit tagged v1.0. One `make signoff` in a clean clone, with an empty HOME and only the tools' paths set, rebuilt every result from the committed files (runs/release-1.rst). The run took three sessions and went on from its stamps each time. It gave the routed partition, its repair stage and its views equal file for file to part-route-6 and part-repair-9, and the routed and repaired top equal to top-route-clean-2 and top-repair-8 (DEF and netlist). The class-7 ECO routed clean in six rounds, and its netlist differs from part-eco-5's in the threshold voltage of one cell, since part-eco-5's Vt step ran three passes while it was fixed and make runs it once. The sign-off runs of dqs_part and dqs_top ended OPEN on the rows of signoff/pending, with the figures of part-signoff-8 and top-signoff-9, flat timing passed before and after the ECO with the figures of flat-timing-6 and flat-timing-eco-3, and our own checks passed. The run found that make signoff did not build the patched RTL and its synthesis, which the ECO's sign-off configurations name, so both of the ECO's runs failed on missing files. make signoff builds them now (commit 625596c), and on that commit the ECO's runs ended OPEN with the figures of part-eco-5 and top-eco-3 (release-1). The design is not signed off. Every miss is a row of signoff/pending, and no level reaches SIGNOFF PASS.

Main has changed since release 1.0. A `make signoff` on commit e5d4b1a rebuilt the partition, its repair stage and the top's placement and tree equal to the signed ones (release-2), and then its machine was replaced, with every build result on it. A new `make signoff` on commit 227baf7 on the new machine rebuilt the partition and its repair stage with every figure of part-route-6 and part-repair-9, and the partition's sign-off run gave part-signoff-8's figures (OPEN on the bench rows alone). It reached the top's route when the session ended (release-3). It is compared with the records' figures, since no earlier database is left to compare with. A probe after the release run found that 169 of the partitions' pins saw more than the cells' 320 ps at SS, up to 708 ps, which neither level's sign-off run judged, since the partitions' views carry no pin limit (flat-timing-7). The top was therefore rebuilt with that limit on the whole design, one command FIFO to a channel and the repair margins above (top-route-13, top-route-14), flat timing now checks the slew behind the partitions' pins, and the class-7 ECO has its slew step (part-eco-7). The figures above are from those runs. Doubling the M7 straps over the partitions took the top's IR drop only to 2.39% (top-ir-4).

## RTL freeze

The RTL was first frozen at commit 50ec5b3 with five bench runs missing the per-queue byte bound. It was reopened for that failing bench, since no layout can sign off while the bench fails, and frozen again at commit 8be0ec9, the last change to rtl/. The reopened RTL takes these changes:

- every status event takes effect at a fixed time (events before grants, a one-entry event buffer decoded as the event enters it), which closes the workload gap (visibility-2, visibility-3);
- the command FIFO keeps its storage in use with a timing that the reference model follows from the pins, which closes order (fifo-1, bench-2);
- the configuration request is registered at the partition's inputs, which takes the cfg_addr paths of part-signoff-2 off the read multiplexer (fifo-1);
- the write-back stage 0 clock gates open on enables from flops, and the bypass picks its youngest stage in S2 from flops (visibility-3, part-route-4);
- a waiting node read holds its port back from the lane pick, from the design review of this revision (bench-3).

Three runs (packet, pause and core_reset) still miss the bound in packet mode, where a node can still be in debt after its quantum. Three attempts at that cause were made and none was taken: debt flags with passes one a cycle (debt-1: packet and pause pass, 64% more cells, ports in packet mode below line rate), passes made within the grant (debt-2: packet passes, 36% more cells, pause still fails) and passes kept and undone (debt-3: packet passes at 13.8% more cells, pause fails by more, ports 1% slower). A fourth cause in core_reset, the time at which a PORT_MODE write counts, was closed by a rule in the interface specification that the design already kept, with the testbench changed to follow it (mode-1). The runs stay in signoff/pending with their figures. Until these faults were found, the design changed only by ECOs on the routed databases, with any RTL change as a patch that the flow applies to a copy. The mends change rtl/ itself, since they need a new layout run of each level, and the class-7 ECO stays a patch on that run's database (its patch only took new line numbers).

The RTL was reopened again for faults that simulation found after the freeze, each with a test in the bench (bench-4). The top's are mended at commit 4388321: `port_ok` and the shaper count the picks still in flight instead of reserving three, the AXI slave ends a transfer caught by a core reset on `core_ready` itself, and its acceptance no longer sees the raw `arst_n` (top-faults-1). The sign-off command's crossing check, run on placed tops since the routed one has not been rebuilt, finds `arst_n` at 12 registers and gate enables of the slave before the mend and only at its synchronizer after it, with no waiver (crossings-1). A margin above the bucket's depth that the first of these mends added let a port that had been idle with credit burst two cells past its depth, and the bucket is now clamped at its depth alone (commit 0702a6d). The group loads are mended in the port scheduler, whose group cache now writes through, with loads started by the arriving head and the loaded node taken by the choice in the load's second cycle (loads-1). The lanes left empty by choices in debt are open after a fifth attempt (debt-4, debt-5). The idle-lane rule is judged in packet mode again, so packet and drr fail beside pause and core_reset.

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

`make signoff` (scripts/signoff.sh) runs each build stage at the thread count of the run that made the signed layout, since the routers repeat exactly only at one count: the partition's route at 8 threads, its repair at 5 and its ECO at 6, and the top's placement and tree at 4, its route at 6 and its repair at 4. The partition's repair reads sign-off's extraction of the routed partition, which the script makes first (build/signoff/part_base). After the partition's views, the top is built beside the partition's sign-off run, then the ECO alone, since its reroute rounds need most of the machine's memory, and then the other sign-off runs and our own checks. A stopped run goes on where it stopped: each step that ended leaves a stamp with a checksum of the committed files that it can read, so a new record or document rebuilds nothing, a change to the top's files rebuilds no partition stage, and a change to the repair or ECO scripts leaves the top's route standing. With uncommitted changes every step runs.

A stage of either flow is rerun when the content of its settings, hooks, constraints, RTL or partition views changes, and not when only their dates do: ORFS follows the dates of its hooks, so each hook takes the date of its stage's checksum file. The top's detailed route stops after pass 3 (`TOP_ROUTE_END_ITER`, counted from 0, empty for no limit) with its violations left in the database, and `make top-route-clean`, which `make top-final` runs, then reroutes only the nets that the router's last report names, with every other net held. When violations are left after its last round, it keeps the database with the fewest, so that sign-off judges them (`TOP_CLEAN_KEEP=0` makes it fail instead; runs/top-route-7.rst, runs/top-route-clean-2.rst). `make part-repair` is an ECO stage on the routed partition (ORFS variant `repair`) that resizes cells for setup and routes only the changed nets, with every other net held (runs/part-repair-2.rst, runs/part-repair-3.rst). `PART_VARIANT=repair` makes the views, the top's GDS, the scan and well checks, the class-7 ECO and `make signoff` take the repaired database instead of the routed one, and `TOP_VARIANT=repair` does the same for the top. Both are the default, and the sign-off configurations name the same variants. `PART_VARIANT=base` and `TOP_VARIANT=base` (`-D part_variant=base`, `-D top_variant=base` for the command alone) take the databases as the route left them. The ECO stages' routes draw the held nets' shapes near the routed nets as obstructions, and a route that leaves markers is followed by up to six more rounds (`ECO_REROUTE_ROUNDS`), each a session of its own, that reroute the nets the markers name (runs/part-repair-4.rst, runs/part-repair-9.rst). A database that the router reports clean is checked once more by the router's checker in a fresh session, and a marker on a net that the stage routed starts another round.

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
