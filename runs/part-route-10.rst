Partition route 10: the first layout of the lane pick and the queue debt by profile
===================================================================================

The partition's RTL changed in four ways after part-route-9: the lane pick takes the ports picked two cycles before first (8c15ba6), the class nodes clear from a flop of ``rst_n`` and the swap of a grant cancelled for group debt takes its select from S1 (3ec7c3e), and the queue debt is tested for all 16 profiles beside the bypass (99f150a). The flow ran from synthesis in the main build at 99f150a (``make part-place``, ``make part-final THREADS=8 PART_CORES=8``). None of the partition's inputs changed after 99f150a.

Setup before the debt test by profile
-------------------------------------

The RTL of 3ec7c3e was taken through global route first. Placement gave -161.7 ps, the clock tree's repair -34.0 ps on 306 endpoints, and global route -52.7 ps. The worst paths ran from the queue macro through the write-back bypass, the profile's quantum multiplexer and an 18-bit adder to the cancel, which selects nearly every S2 update, into the class nodes::

   Startpoint: g_port[3].u_port/u_queue_ram/u_macro
   Endpoint: g_port[3].u_port/class_view[342]$_DFF_P_
     1  239.80  526.00 v g_port[3].u_port/u_queue_ram/u_macro/rdata_out[19] (fakeregfile_128x64)
     ...
     6   58.37 1174.46 ^ g_port[3].u_port/_09109_/Y (OA31x2_ASAP7_75t_SL)
     ...
                -34.03   slack (VIOLATED)

Bit 19 of the queue word is the profile's lowest bit. Every net on the path past 856 ps reaches ``cmd_valid``, the lock and the class nodes, which marks it as the cancel. The flow maps with Yosys's techmap (``-noabc``), which does not see that the macro's data arrive 240 ps into the cycle. The debt test now runs for each profile on the deficit's upper 12 bits, and the queue's profile picks one result (99f150a). The test equals the old one for every deficit that can occur and every quantum of 16 units or more. A first form on all 18 bits placed at -53.9 ps with 392 um2 more cell area, which took the outline to 13,044 um2, over the goal of 13,000.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - part-route-9 (8daf021)
     - part-route-10 (99f150a)
   * - synthesis
     - 36,227 cells, 6,025 um2 with macros
     - 39,366 cells (sign-off's count), 6,333 um2 with macros
   * - outline at 52% utilization
     - 122.472 x 100.440 um
     - 125.496 x 102.870 um (12,910 um2)
   * - placement
     - 
     - -29.9 ps, -2.26 ns (3ec7c3e: -161.7 ps, -160.2 ns)
   * - clock tree, after its repair (SS)
     - +8.9 ps
     - +6.7 ps; hold +22.2 ps SS, +8.7 ps FF (3ec7c3e: -34.0 ps)
   * - global route
     - no overflow, +6.73 ps
     - no overflow, 338,386 um, -10.54 ps and -71 ps in the flow's report
   * - detailed route
     - 17,832, 4,501, 4,026, 84, 7, 7, 0 violations in 3 h 14 min
     - 18,403, 3,142, 2,639, 102, 2, 0 violations in 69 min (4,161 s at 8 threads)
   * - final report (flow's extraction, SS)
     - -32.3 ps
     - +1.2 ps; hold +24.1 ps SS, +3.1 ps FF; 7,523 um2 at 61%
   * - sign-off's extraction, as routed (part-signoff-12)
     - -32.3 ps on 440 endpoints
     - setup +1.17 ps; hold -3.6 ps on 13 endpoints at FF (input ``cfg_addr[2]`` to ``cfg_addr_held[2]``); slew 323.2 ps against 320 ps on 9 pins at FF

Sign-off as routed
------------------

``signoff run signoff/dqs_part.toml -D part_variant=base -j 12 --out build/signoff/part_base`` (part-signoff-12) ended ``SIGNOFF FAIL dqs_part (not signed off): 22 passed; failed: slack, electrical, record; open: bench, coverage, mutants, gatesim``. Setup passed. Hold missed at FF on inputs of the configuration port, and slew at FF on the 64 data pins of ``u_cfg``'s class and group quantum registers that one BUFx10 drives with write data bit 4. The record check failed because runs/signoff.csv holds part-route-9's figures, and the setup row of signoff/pending found nothing to excuse. DRC, LVS, routing, equivalence (``equiv`` and ``rtl``), crossings, power (57.25 mW) and static IR drop (0.958% against 1.0%) passed.

Repair stage
------------

The Vt-swap repair cannot serve a hold miss, so the stage ran with its edits (``PART_REPAIR_EDITS=1``, now the default). A first run (part-repair-12) repaired hold (+1.8 ps at FF after extraction) but left the slew pins: ``repair_design`` did not take that net, and the SLVT twin of its driver brought it only to 321.6 ps. The stage now splits the loads of a net that keeps a pin over the limit after ``repair_design``, and puts the half farther from the driver behind a buffer of the driver's cell::

   Load split: net8076, 32 of 64 loads behind slew_split_0 at (52.3, 87.6)
   changes: 0 clock leaf buffers, 0 scan_out buffers, 1 load splits, 21 cells added in all, 0 resized, 0 removed, 0 moved, 21 nets rerouted
   edited fast hold: worst 2.2 ps, total 0.0 ps
   edited max slew: 0 pins over the limit, worst 297.6 ps against 320.0 ps

The second run (``make part-repair PART_CORES=5 PART_SIGNOFF_PARASITICS=$PWD/build/signoff/part_base/parasitics``, part-repair-13, 20 min) routed the 70 changed nets with no marker, and its Vt step swapped 8 cells::

   repaired slow setup: worst 1.1 ps, total 0.0 ps
   repaired slow hold: worst 24.1 ps, total 0.0 ps
   repaired fast hold: worst 1.3 ps, total 0.0 ps
   repaired max slew: 0 pins over the limit, worst 297.5 ps against 320.0 ps

Sign-off of the repaired partition
----------------------------------

``signoff run signoff/dqs_part.toml -j 10 --record --out build/signoff/dqs_part`` (part-signoff-13, 8 min 50 s) ended ``SIGNOFF OPEN dqs_part (not signed off): 24 passed; open: bench, coverage, mutants, gatesim``. The open checks are the rows of the debt cause in signoff/pending. Its figures are the partition's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - as routed (part-signoff-12)
     - repaired (part-signoff-13)
   * - setup, SS
     - +1.17 ps
     - +1.08 ps
   * - hold, SS and FF
     - +24.1 ps, -3.6 ps on 13 endpoints
     - +24.1 ps, +1.26 ps
   * - max slew
     - 323.2 ps on 9 pins at FF
     - passes
   * - power, IR drop
     - 57.25 mW, 0.958%
     - 57.25 mW, 0.958% (6.0 mV)
   * - placed cells, cell area
     - 
     - 45,741, 5,925 um2 (60.6% with macros)
   * - clock skew, port skew, clock pin slew
     - 
     - 60.3 ps, 31.9 ps, 52.9 ps

What was not run
----------------

- The class-7 ECO on this layout (``make part-eco``), whose reroute rounds need most of the machine's memory, was not run, so the ECO'd partition, its views and its sign-off are not there.
- The hand-off views of the repaired variant were written afterwards (``make part-views PART_CORES=3``, ``make part-handoff PART_CORES=3``), and ``make scan-shift-part`` passed on its netlist: 8 chains of 627 and 628 flops, 692 cycles. ``make targets`` was not run. The top was built on the views of the base variant (``make part-views PART_VARIANT=base``), as flow/top.mk takes them.
- Flat timing across both levels was not run on this layout.

The picture runs/dqs_part_routed.png is this layout, as routed.

Rebuilt on a new machine
------------------------

Every build result was lost with the machine, so the partition was built again from the committed files at ca35d46 (``make part-final PART_CORES=8``, then sign-off's extraction of the routed partition, ``make part-repair PART_CORES=5``, the views of both variants, ``make part-handoff`` and ``signoff run signoff/dqs_part.toml -j 4 -D part_variant=repair --record``, part-signoff-14). Each step ran beside the top's build at its pinned thread count, and each gave the figures above again: placement -29.9 ps, 18,403 violations after the detailed route's first pass and 0 after its fifth, +1.17 ps at the final report, the same load split on net8076 in the repair stage, and the sign-off run ``SIGNOFF OPEN dqs_part (not signed off): 24 passed; open: bench, coverage, mutants, gatesim`` with setup +1.08 ps, hold +1.264 ps at FF, 57.253 mW and 39,366 synthesized cells. The detailed route took 65 min (3,894 s at 8 threads, peak 16.3 GB), against 69 min in the first build.
