Partition detailed route, GDS and the first whole sign-off run
==============================================================

The partition was routed from the global route of part-grt-4 (``make part-route part-final PART_CORES=8``) and then run through the sign-off command whole (``signoff run signoff/dqs_part.toml -j 8``, run part-signoff-1).

Detailed route
--------------

The first try was stopped by the kernel's out-of-memory killer in the third iteration, 88 minutes in, while other jobs on the machine held about 30 GB::

    Out of memory: Killed process 7677 (openroad.bin) total-vm:15903424kB, anon-rss:15372588kB

The second try, from the same global route, finished with no violation. It took 2 h 32 min at 8 threads with a peak of 16.2 GB. The first iterations each took about 30 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
     - 8 (last)
   * - violations after it
     - 18,044
     - 3,137
     - 2,482
     - 63
     - 18
     - 11 to 10
     - 0

Most of the time went into the early iterations, which points at pin access in the dense rows beside the register-file pins (7,498 hold buffers after the tree, five an input at the macro edges). We did not read the violation types of the early iterations, because the router writes its DRC report only every five iterations. Wire length is 240,402 um with 487,985 vias.

After fill and the GDS merge the flow's own final report (extraction by the flow's rules, both corners read separately) gives::

    slow setup: worst -9.0 ps, total -21.4 ps
    slow hold: worst 19.4 ps, total 0.0 ps
    fast setup: worst 175.8 ps, total 0.0 ps
    fast hold: worst 4.7 ps, total 0.0 ps

with no slew, capacitance or fanout violation. The partition has 48,652 standard cells (6,027 flops, 10,659 repair buffers, 1,103 clock buffers) and 8 macros, 7,793 um2 in a core of 12,421 um2 (62.7%), with 43,075 fill cells beside them.

.. image:: dqs_part_routed.png

Sign-off
--------

The first whole run of the sign-off command on the routed partition (part-signoff-1, 12 minutes at 8 jobs) ended::

    SIGNOFF FAIL dqs_part (not signed off): 18 passed; failed: mutants, gatesim, power, ir, slack,
      clocks, electrical, record; open: bench, coverage; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults

Passed: lock, design, placement, size, structure, grid, equiv, parasitics, corners, lvs, crossings, rtl, exceptions, constrained, sdc, macros, routing and drc. The figures of the run are 37,698 synthesized cells, a die of 12,910 um2 with a core of 12,421 um2, 6,193 um2 of cells, 240,400 um of wire, setup slack -2.5 ps and hold slack +4.5 ps over both modes and corners.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and next fix
   * - slack setup/func/SS
     - -2.5 ps, 9 of 13,236 endpoints, total -13 ps
     - the queue register file's read data to the class registers of port 1; an ECO with timing repair on the routed database
   * - clocks slew/func/TT and slew/shift/TT
     - 91.7 ps against 60 ps on 11 of 6,027 clock pins
     - the ``s2_queue`` registers of port 0 behind one leaf buffer; an ECO that splits or upsizes it
   * - electrical port_buffers
     - 8 ports
     - the ``scan_out`` ports are driven by the chains' last flops, because the chains are stitched after the flow buffers the ports; a buffer each, in the stitch script or by ECO
   * - gatesim
     - 10 of 22 items
     - the five bench runs that miss the byte bound on the RTL fail on both netlists at the same cycle and with the same figures, from every start; the other six runs pass
   * - mutants, power, ir
     - no figure
     - each needs the workload run to pass first
   * - record
     - no row
     - a second whole run with ``--record`` gave the same figures and verdict and wrote runs/signoff.csv
   * - bench, coverage
     - open and listed
     - the byte bound against the model (bench-1)

The partition therefore has no power or IR-drop figure yet: the sign-off command takes its activity from the workload run, which fails the byte bound. That makes the byte bound the first item of the next work, ahead of the ECO.
