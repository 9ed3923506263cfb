Partition sign-off 8 and part-eco-6 sign-off: both OPEN
=======================================================

part-signoff-7 and part-eco-5's sign-off run ended FAIL on one item each: a pending row for setup that their own results had met (``nothing fails under the pending row ...: remove the row``). The rows were removed, and both configurations ran again on the same databases (commit 0bdfcbd): ``signoff run signoff/dqs_part.toml --record`` at -j 8 and ``signoff run signoff/dqs_part_eco.toml`` at -j 4, beside each other.

.. code-block:: text

   SIGNOFF OPEN dqs_part (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
   SIGNOFF OPEN dqs_part_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, electrical; not applicable: antenna, rebuilt, levels, faults

The figures equal those of part-signoff-7 (setup +0.13 ps, hold +3.7 ps at FF, 56.0 mW, IR drop 0.96%, no router marker) and part-eco-5 (setup +6.8 ps, 28 slew pins at SS). The signed partition is open only on the bench rows of the debt cause and the runs that follow them; the ECO'd partition also on slew.
