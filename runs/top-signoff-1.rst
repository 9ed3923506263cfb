Top sign-off 1: the first whole run of dqs_top, and flat timing
===============================================================

The sign-off command ran on the top as routed in top-route-4, whose detailed route was stopped after five passes with 858 violations (``signoff run signoff/dqs_top.toml -j 14``), with the routed partition's views for ``dqs_part``. The aim of this run was the whole picture of what fails, so the figures below describe that layout and not a finished one.

The first start failed at once on the committed IR-drop feed points, which still followed the 12 um north strip::

    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail signoff/dqs_top.power.toml: differs from build/dqs_top/power_sources.toml

The committed copy was written again from the floorplan, and the run was started again.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, rebuilt, design, placement, size, grid, equiv, macros, parasitics, corners, rtl, exceptions, constrained, sdc
     - pass
     - 
   * - bench, coverage, power, ir, mutants
     - open
     - the byte bound (five bench runs), as at the partition
   * - structure
     - 5 of 7
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` constant and not listed; 16 listed partition-index bits of ``dq_qid`` not constant in the final netlist
   * - crossings
     - 2 of 3
     - ``arst_n`` reaches 12 clock-gate enables of the AXI slave directly
   * - electrical
     - 8 of 13
     - 139 pins over the slew limit at SS (worst 402.8 ps against 320 ps), ``scan_out[3]`` unbuffered
   * - slack
     - 29 of 36
     - setup -49.2 ps at SS (78 scan enable endpoints), hold -7.9 ps at SS and -15.6 ps at FF in both modes
   * - clocks
     - 11 of 16
     - port register skew up to 119.7 ps at SS against 58.8 ps, clock pin slew up to 185 ps at TT on 53 pins
   * - routing
     - 4 of 29
     - the violations of the stopped route, in the north strip
   * - lvs
     - 5 of 7
     - 28 shorts from the stopped route (VDD to VSS among them), 1,956 n-wells without a tap at y = 58.05 um
   * - drc
     - 3 of 8
     - 37 markers of five spacing rules on M4, M5, M7, V4 and V5 in 143 of 715 windows, in the same hotspot
   * - levels, goals, record
     - fail
     - the partition's run failed; no throughput figure from the failing workload run; no row in runs/signoff.csv, since this run was made without --record
   * - gatesim
     - 6 of 22
     - the five byte-bound runs on both netlists, and six runs on the final netlist from one random start, where an assertion of the event buffer fires before reset has acted

The run took 23 minutes, most of it in DRC. A few lines from the tool::

    fail setup/func/SS: -0.049205 ns (at least 0), scan_en to u_qs_in/evt_valid[28]$_SDFF_PN0_/SE; 78 of 8355 endpoints miss, by 0.8925 ns in all
    fail port_skew/func/SS/clk: 0.11973 ns (at most 0.0588), g_shaper[6].u_shaper/rate[12]$_SDFF_PN0_/CLK at 0.6866, mean 0.5668; 731 of 2264 port registers over
    fail shorts: 28 shorts: VDD to VSS to burst[23] to burst[62], net3688 to u_fifo2/_220_, cfg_wdata[8] to g_shaper[7].u_shaper/_0013_, ...

Flat timing
-----------

``make flat-timing`` then timed both levels flat in sta on the two sign-off runs' netlists and parasitics (part-signoff-1 and this run), one session a mode and corner (run flat-timing-1):

.. list-table::
   :header-rows: 1

   * - functional mode
     - SS
     - FF
   * - setup, worst and total
     - -29.7 ps, -1.72 ns (223 endpoints)
     - +249.9 ps
   * - hold, worst and total
     - -75.0 ps, -6.16 ns (242 endpoints)
     - -15.6 ps, -0.70 ns (168 endpoints)
   * - skew across the boundary, partition minus top
     - -74 to -126 ps
     - -2 to -32 ps
   * - port register skew on ``clk`` (limit 58.8 ps)
     - 84.1 ps
     - 53.8 ps

In shift mode setup holds (+1,089.9 ps at SS, +1,146.0 ps at FF) and hold misses by 63.6 ps at SS and 15.6 ps at FF. The four sessions took 6 to 25 minutes each at 2 threads, beside the top's sign-off run. The worst setup path into a partition is ``scan_en`` to the SE pins of ``u_part3`` (-24.8 ps). The partitions' flops are clocked 74 to 126 ps ahead of the top's registers next to them at SS, which the top's own sign-off shows as port register skew too.

Next
----

- Route the top to the end: spread the north strip's cells above the partitions' pins, then route with no pass limit.
- Put the top's sinks on the partitions' insertion delay, and read why they are late now.
- List ``axi_bresp[0]`` and ``axi_rresp[0]`` as constant, and read why the ``dq_qid`` index bits are not.
- Read the n-wells without a tap and the ``arst_n`` path to the AXI clock gates.
- Gate the event buffer's assertion on reset, as an ECO patch, since the RTL is frozen.
