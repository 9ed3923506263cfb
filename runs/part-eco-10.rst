Partition ECO 10: the class-7 edits on part-route-10
====================================================

The class-7 override is taken as an ECO on the spare cells of the routed partition. We ran its edits alone on the repaired partition of part-route-10 (RTL of 99f150a), to learn whether the net finder and the edits still serve the present netlist before a whole ECO with its reroute rounds is run.

What was run, in the main build at 08dc73a:

- ``make eco-rtl`` and ``make part-eco-synth PART_CORES=3``, the flow's synthesis of the patched RTL in the variant ``eco``;
- ``make part-eco PART_ECO_EDITS_ONLY=1 PART_CORES=3`` on the repair variant, which writes 6_0_eco_edits.odb and stops before the route (114 s);
- ``signoff run signoff/dqs_part_eco.toml --only equiv,rtl,frozen -D odb=6_0_eco_edits.odb -j 4``.

The patch applies without fuzz. ``eco/class7_nets.py`` found every net that it looks for in the netlist of the repaired database, and the edits used 100 spare gates::

   changes: 100 spare gates used (12 AND2x2, 16 AO22x1, 4 AOI21x1, 4 INVx2, 4 NAND2x1, 24 NOR2x1, 28 OAI21x1, 8 OR2x2), 0 cells added, moved or removed

The sign-off run ended ``SIGNOFF PARTIAL dqs_part_eco (not signed off): 3 passed``: ``equiv`` (the edited database against the patched synthesis), ``rtl`` (against the patched RTL) and ``frozen`` passed, each compared with ``scan_en`` at 0.

Not run: the reroute rounds, the slew and Vt steps, the GDS, the ECO'd views and the ECO's full sign-off (``make part-eco`` without ``PART_ECO_EDITS_ONLY``), whose second reroute round peaked at 42.8 GB in part-eco-5 and could not run beside the top's route. The bench of the ECO's list on this RTL is bench-9 (8 of 12 runs, class7 passes).
