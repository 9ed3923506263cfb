Top repair 1: the ECO stage on the routed top
=============================================

``make top-repair`` is the top's counterpart of the partition's repair stage (part-repair-2). It starts from the routed top's 6_final.odb, reads the partition views that the top was built on and the slow, typical and fast Liberty, the functional SDC after the tree, and sign-off's extraction when it is newer than the database, else the flow's 6_final.spef. It then repairs slew and capacitance, setup and hold, legalizes the new and resized cells with every other cell locked, and routes only the changed nets. It writes the ORFS variant ``repair`` beside ``base``, to GDS, and fails when the router leaves violations or unrouted nets.

The stage was meant to run on top-route-7. That route was stopped in its fifth pass (63 violations after the fourth) and started again from global routing with a limit of four passes, so no routed top of the current build existed in time and the stage has not run on it. It ran instead on two stand-ins, each with 4 threads:

- dry-1: top-route-7's 5_1_grt.odb, with global-route estimates in place of the SPEF, stopped ahead of the detailed route.
- standin-1: top-route-4's 6_final.odb as top-signoff-1 exported it, with that run's own extraction for SS, TT and FF and the partition views of part-route-2 that top-route-4 was built on, meant to go to GDS.

What the stage does at the top
------------------------------

The steps are those of the partition's stage. What differs:

- The partitions are made CORE masters by flow/top/route_prepare.tcl before ``global_route -start_incremental`` and stay so through the edits and ``-end_incremental``, as in the flow's global route. route_finish.tcl makes them BLOCK masters again before the detailed route.
- ``repair_design`` runs first, with margins of 5% on slew and capacitance, then ``repair_timing`` for setup (5 ps) and hold (10 ps, the margin that the flow keeps for flat timing).
- The flow's list of cells not to use is set. The partition's stage does not set it, so its repairs may pick cells that the flow bars.
- A net whose pins change while no cell on it is added, resized or moved also loses its wire. That happens when a buffer takes part of a net's loads, or when ``repair_timing`` swaps the inputs of a cell in place (3 swaps in dry-1, 1 in standin-1). The old wire would otherwise end on pins that are no longer the net's own. The partition's stage looks only at the nets of changed cells.
- Legalization uses the flow's padding of one site, and the placement check runs without it. A first attempt of standin-1 stopped at that check (DPL-0033), with 9,954 cells under the padding, among them the aclk balance buffers and the flow's wire buffers, which were legalized without it.
- The report adds the slew and capacitance misses to the shared figures (flow/repair/figures.tcl) and the count of nets over the antenna ratio after the route.

Commands
--------

standin-1 ran through make, with the work folder and the partition views pointed at the copies::

    make top-repair THREADS=4 TOP_WORK=build/standin/dqs_top TOP_ROUTED_VIEWS=build/standin/views \
      TOP_PART_GDS=build/standin/dqs_part.gds TOP_SIGNOFF_PARASITICS=build/standin/parasitics

dry-1 ran the stage's script through ORFS's ``run`` target with the same variables, its parasitics lines replaced by ``estimate_parasitics -global_routing`` and its end cut before ``# DETAILED ROUTE``.

Results
-------

Both columns of each run come from the stage's own session. The figures after the edits estimate the touched nets from placement and keep the extraction on all others (in dry-1, the global-route estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - dry-1 before
     - dry-1 after the edits
     - standin-1 before
     - standin-1 after the edits
   * - setup at SS (ps)
     - +0.6
     - +6.4
     - -41.4, 73 endpoints, total -613
     - +5.2
   * - hold at SS (ps)
     - +10.8
     - +10.8
     - -12.7
     - +14.8
   * - hold at FF (ps)
     - +9.2
     - +10.0
     - -34.1, 63 endpoints, total -311
     - +10.0
   * - pins over the slew limit (320 ps)
     - 10, worst 349.4 ps
     - 0, worst 307.5 ps
     - 139, worst 402.8 ps
     - 80, worst 348.9 ps
   * - pins over the capacitance limit
     - 0
     - 0
     - 0
     - 0
   * - register clock pins over 60 ps at TT
     - 16, worst 98.0 ps
     - 16
     - 56, worst 185.2 ps
     - 56
   * - cells added, resized
     - 
     - 17, 13
     - 
     - 518, 41
   * - nets whose wires were removed or that the router saw
     - 
     - 72 touched (no wires yet)
     - 
     - 1,091 touched (573 with wires), 923 freed beside the changed cells, 2,140 routed, 23,394 held

In dry-1, ``repair_design`` found 11 slew misses and inserted 11 buffers and resized one cell, setup repair resized 12 cells (11 by threshold voltage) and swapped pins on 3, and hold repair inserted 5 buffers. In standin-1 the resizer reports 173 slew misses, 11 buffers and 36 resizes for them, 5 buffers and 5 resizes for setup, and 353 hold buffers for 435 endpoints. The stage counts more new cells than the resizer reports (17 against 16 in dry-1, 518 against 369 in standin-1), and the difference was not traced.

standin-1 leaves 80 pins over the slew limit after the edits, although ``repair_design`` reported none left. They were not listed. The resizer does not repair clock nets, and this layout still has the FIFO clock leaves that the tree hook has since split (185.2 ps at TT on ``u_fifo2``), so they are likely clock pins, but that is not checked.

The ECO route of standin-1 did not converge. Pin access took 3 min 33 s, and the first pass took 17 min 8 s and ended with 10,632 violations, shorts and end-of-line keep-outs on every layer from M2 to M7::

    [INFO FLW-0960] ECO route: 23394 nets held, 923 more rerouted beside the changed cells.
    [INFO DRT-0199]   Number of violations = 10632.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1064     37   1155     24    610     67    463     39    376     95    324
    eolKeepOut           0    945      0    342      0    789      0    486      0    517      0    270
    [INFO DRT-0267] cpu time = 01:06:12, elapsed time = 00:17:08, memory = 11036.05 (MB), peak = 11473.09 (MB)

The run was stopped early in the second pass at 11.8 GB, to stay within the memory that the machine leaves beside the top's route. The router writes its marker report only every fifth pass, so where the markers lie was not read. Against part-repair-2 (50 nets, 170 violations after the first pass), this ECO is some 40 times larger, most of it hold buffers in top-route-4's north strip, which its own route had left with 858 violations. The current layout needs far fewer edits (dry-1: 17 cells), so standin-1 says little about the stage on top-route-7. Whether several hundred hold buffers at the top can be routed this way is therefore open.

Sign-off's extraction leaves 523 drivers unannotated in the stage's session (and 74 in part). The first 1,000 warnings before the message limit name 195 nets, every one with a slash in its name, such as ``clknet_0_u_axi/read_address_clk``. Sign-off's export writes those names without the escape that the flow's database keeps, so its SPEF does not match on them. The other unannotated drivers were not listed. The flow's own 6_final.spef keeps the escape. Until this is settled the stage should read the flow's extraction at the top, and standin-1's figures take those nets as if they had no wire.

Not checked
-----------

- The stage has not run on the current top (top-route-7), so none of the figures above belongs to the layout that will be signed off.
- The detailed route, fill, the antenna count, the extraction, the final report and the GDS of the stage have not run to their end at the top, so the stage's failure on router violations has not been seen either. On a checkout without a routed top, ``make top-repair`` stops with ``top-repair: no routed top, run make top-final``.
- No sign-off run on either database.
- standin-1's layout is top-route-4's, whose route was stopped with 858 violations. The held nets are fixed shapes to the router, so violations among them are neither seen nor counted by the ECO route.
- The partition's stage now reads its figures from flow/repair/figures.tcl and was not run again.
