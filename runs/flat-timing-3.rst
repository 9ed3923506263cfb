Flat timing 3 and 4: both levels on their current layouts
=========================================================

``make -j4 flat-timing FLAT_THREADS=1`` on the netlists and parasitics of part-signoff-7 (the signed repair variant) and top-signoff-3 (top-route-12 after pass 3, before the top's clean route and repair stage), commit 9f11fbf.

flat-timing-3 timed ``scan_en`` as a clk input with its 100 ps budget in the functional mode, since the flat script did not give the SDC the sign-off mode, and missed setup by 14.3 ps on 7 clock-gate SE pins of ``u_part2``. Sign-off holds ``scan_en`` low in that mode at both levels, and times its tree in the shift mode. The flat script now sets the sign-off mode before it reads the top's SDC (scripts/flat_timing.tcl), and flat-timing-4 is the same run with that change.

.. code-block:: text

   flat_timing func SS: setup -11.8 ps, hold 12.5 ps, port skew clk 24.9 ps, port skew aclk 2.4 ps, 129 s FAIL (negative setup slack)
   flat_timing shift SS: setup 1085.4 ps, hold 12.5 ps, port skew clk 24.9 ps, port skew aclk 2.4 ps, 133 s PASS
   flat_timing func FF: setup 307.3 ps, hold -2.8 ps, port skew clk 21.6 ps, port skew aclk 1.3 ps, 124 s FAIL (negative hold slack)
   flat_timing shift FF: setup 1151.3 ps, hold -2.9 ps, port skew clk 21.6 ps, port skew aclk 1.3 ps, 125 s FAIL (negative hold slack)

.. list-table::
   :header-rows: 1

   * - figure
     - flat-timing-2
     - flat-timing-4
   * - setup at SS, functional
     - -40.6 ps (top's own path)
     - -11.8 ps (top's own path, ``u_regs/captured_write`` to the enable of ``u_response_gate``)
   * - hold at FF
     - -8.2 ps, 17 endpoints
     - -2.8 ps, 3 endpoints (the top's own paths)
   * - worst boundary hold at FF
     - -7.4 ps, into ``u_part0``
     - -0.8 ps, ``u_egress/port_ok[0]`` into ``u_part0/port_ok_held[0]``
   * - skew across the boundaries at SS (partition minus top)
     - 4 to 50 ps
     - 25.7, -7.7, 0.6 and 36.1 ps for ``u_part0`` to ``u_part3``
   * - skew across the boundaries at FF
     - 
     - 48.4, 17.1, 17.9 and 49.4 ps
   * - port registers on clk at SS
     - 34.7 ps from their mean
     - 24.9 ps from their mean (spread 45.9 ps, limit 58.8 ps)

Every miss left is a path of the top, which its repair stage is for, or the boundary hold of ``port_ok`` into ``u_part0`` at FF, where the end partitions' flops sit 48 to 49 ps after the top's registers. Neither the top's repair stage nor a fix of the end partitions' clock arrival was run.
