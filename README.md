# dqs_top: DRR dequeue scheduler of a traffic-manager pipe

`dqs_top` schedules the dequeue of one traffic-manager pipe of a 102.4 Tb/s switch: 16 ports of 800GbE and 4,096 queues in a tree of port, class, group and queue, with deficit round robin at each level and one 256-byte cell per grant. Four instances of one hardened partition, `dqs_part`, each own four ports and grant two of them per cycle, 8 grants per cycle at 850 MHz in ASAP7. The top holds the queue-manager links, the egress credits and pause, 16 port shapers, the AXI4-Lite registers and four command FIFOs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![placed partition, one colour a port slice, macros in orange](runs/dqs_part_placed.png)

The design is not signed off. Both levels are placed, the partition has its clock tree with setup and hold nearly met at both corners, and its first detailed route stopped on register-file pins that lay between tracks (fixed, and routing again). No level has reached GDS or a whole sign-off run yet. The table gives the specification's targets against what has been measured, with the run that measured each figure (records in [runs/](runs/index.rst)).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1,176 ps) | partition at global route: WNS -3.8 ps, TNS -24 ps, no overflow (after the tree -9.0 ps, placed -16.4 ps) | part-grt-4, part-cts, part-place-3 |
| hold at SS and FF | met | partition after the clock tree: +11.4 ps and +9.5 ps | part-cts |
| throughput, all ports backlogged | at least 6.8 G cells/s | 6.800 G cells/s (8.000 grants per cycle) | bench `workload` |
| status event to first command | at most 18 cycles | 11 cycles | bench `latency` |
| per-queue served bytes against the ideal scheduler | within one quantum plus 256 bytes | up to 2,304 bytes against 1,280 under load (open) | bench-1 |
| SLVT share of cells | at most 35% | 19.4% (partition) | part-place-3 |
| partition starting utilization | 52% | 52% (55% after placement) | part-place-3 |
| channels between partitions | at most 12 um | 11.88 um, die 544.5 x 121.5 um | top-place-2 |
| partition outline | about 114 x 93 um | 125.5 x 102.9 um | part-place-3 |
| scan chains | at most 800 flops | partition 8 of 753 to 754, top 754, 755, 755 and 89 | part-place-3, top-place-2 |
| top setup at placement | met | +42.2 ps (ideal clocks) | top-place-2 |
| cells | partition 24,000, top 13,000 | 36,615 placed, 17,560 placed | part-place-3, top-place-2 |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| flat timing with extracted parasitics | met at SS and FF | not run | |

Figures that rest on the register-file macros use their typical-only Liberty view (10% derate) and are estimates. So are the top's figures, which use the partition's views from placement.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. The Murphi models need `rumur` (Debian package `rumur`). Nothing else is installed by the project.

## Test command

CI runs `bash .ci/run`, which runs `make ci`:

- `signoff run --only lock,design,bench` on `signoff/dqs_top.toml` and `signoff/dqs_part.toml`;
- the partition flow through placement (`make part-place`), with `make check-floorplan` and its self-test on a bad input;
- `signoff run --early` on the placed partition and on the top's synthesized netlist.

The bench's runs that miss the per-queue byte bound are listed in signoff/pending with their figures, so the bench check ends OPEN. Mutants and coverage will join CI once the bench passes.

## Make targets

| target | what it does |
|---|---|
| `make bench` | the testbench runs on the RTL (Verilator) |
| `make part-synth`, `part-floorplan`, `part-place` | the partition through the flow, each stage saved |
| `make top-abstract`, `top-synth`, `top-floorplan`, `top-place` | the partition's views, then the top through placement |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make model`, `model-selftest` | the Murphi models of the QM link and the port pipeline |
| `make pictures` | the small layout picture in runs/ |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the reference model, the register-file models and the Murphi models |
| tb/ | the testbench and its pending list |
| constraints/ | the SDC of each level and mode |
| flow/ | the flow settings and Tcl hooks of each level |
| signoff/ | the sign-off configurations and the specification's limits |
| scripts/ | checks and pictures of the project's own |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and the records of runs |
| tests/ | self-test inputs of the project's checks |
