Flat timing 7: slew behind the partitions' pins
===============================================

The partitions' timing views carry no transition limit on their input pins, and the partition is signed off with a BUFx2 at each input. The top's sign-off run therefore judges slew only at its own cells, and the partition's run only with its own drivers, so the slew that the top's wires bring to the cells behind the partitions' pins is judged by neither. A probe on the signed top (top-repair-8, sign-off's SS extraction of top-signoff-9) with a 320 ps limit on the whole design found 169 partition input pins over the limit, up to 707.8 ps at ``u_part3/cfg_wdata[12]``: the evt_ buses of the far partition of each half (42 pins of u_part0, 59 of u_part3) and the cfg_ buses, which the relays and u_regs drive over 130 to 260 um of the north strip.

Flat timing is where both levels' cells are timed together, so the flat script on branch ``top-floorplan`` (commit b0fee6b) also reads the slew report (scripts/flat_timing.tcl). It is not on main, where release 1.0's flat timing passes without it. Pins behind a partition's pins that are over their library's limit fail the session. The top's own pins over the limit are counted and left to the top's sign-off run. An unparsed line of the report, or a count that differs from the session's own count of violations, fails the session.

The new check was run once on the signed layouts of both levels (the netlists and SS parasitics of part-signoff-8 and top-signoff-9), SS in the functional mode, and fails on them as it should:

.. code-block:: text

   slew inside the partitions: 169 pins over the limit, worst 708.35 ps at u_part3/hold12292/A
   FAIL slew inside the partitions
   slew at the top's own cells: 7 pins over the limit
   flat_timing func SS: setup 13.2 ps, hold 11.5 ps, port skew clk 25.8 ps, port skew aclk 2.4 ps, 169 s FAIL (slew inside the partitions)

The worst pin is the hold buffer that the partition's flow put behind its cfg_wdata input. Setup and hold are those of flat-timing-6, so the wires' delay was already timed, and what the check adds is the electrical limit of those cells. The self-test case tight_slew (a 100 ps limit on the whole design, tests/cases/flat_timing) fails with the same message. The fix lies in the top (top-route-13).
