Top ECO 1: the top reassembled with the class-7 partition
=========================================================

``make top-eco THREADS=4`` copied the signed top's database, netlist, constraints and parasitics (top-route-12 after pass 3, base) into the variant eco and merged the GDS again with the ECO'd partition's layout (part-eco-4). The first call failed because the merge writes its log into a folder that the recipe had just removed; the recipe now makes it again. ``signoff run signoff/dqs_top_eco.toml --record`` then ran on the result (commit bd5d1cc, 14 min).

The figures equal top-signoff-3's, apart from the partition's power (55.3 mW a copy, 250.2 mW in all) and IR drop (3.16% on VDD, 19.9 mV at ``u_part2``, and 3.01% on VSS). Every layout and timing miss is the signed top's, and the top's pending rows now cover the reassembled top too (``dqs_top*``). Two misses are its own:

- ``frozen`` cannot run: ``frozen.start is the final layout itself``. The reassembled top's database is a copy of the signed one by design, so the start and the final layout are the same file content.
- The throughput goal misses: 6.783 G cells/s against 6.8, with the class-7 override on in the workload run (7,000 cycles against 6,992). The partition's ECO run gives the same figure. The cause was not traced.

The bench's debt rows failed in this first run under their class-7 names, since the run started before the pending rows were widened to them; a second run without ``--record`` (``--out build/signoff/top_eco_check``) ended ``SIGNOFF OPEN dqs_top_eco (not signed off): 18 passed``, with every failed item on the pending list.

Flat timing after the ECO (flat-timing-eco-1)
---------------------------------------------

``make -j4 flat-timing-eco FLAT_THREADS=1`` on the netlists and parasitics of the two ECO sign-off runs:

.. code-block:: text

   flat_timing func SS: setup -12.1 ps, hold 12.5 ps, port skew clk 24.9 ps, port skew aclk 2.4 ps, 167 s FAIL (negative setup slack)
   flat_timing shift SS: setup 1085.4 ps, hold 12.5 ps, port skew clk 24.9 ps, port skew aclk 2.4 ps, 166 s PASS
   flat_timing func FF: setup 307.0 ps, hold -2.8 ps, port skew clk 21.6 ps, port skew aclk 1.3 ps, 166 s FAIL (negative hold slack)
   flat_timing shift FF: setup 1151.3 ps, hold -2.9 ps, port skew clk 21.6 ps, port skew aclk 1.3 ps, 164 s FAIL (negative hold slack)

The setup miss is the ECO'd partition's own (-12.1 ps, part-eco-4), the hold misses are the top's (flat-timing-4), and the skew across the boundaries is within 0.4 ps of flat-timing-4.
