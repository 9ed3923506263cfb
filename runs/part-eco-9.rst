Partition ECO 9: the class-7 edits on the mended partition
==========================================================

The class-7 override (specification, Class-7 override) is taken as an ECO on the spare cells of the routed partition. Until this run it had only been run on layouts of the RTL before the port scheduler's mends (group cache write-through and head-event loads, commit 26924d0, and later). A new layout of the present RTL is being routed, so we ran the ECO's edits alone on the routed partition that exists for this RTL, part-route-7 with its repair stage (part-repair-10), to find what no longer fits before the ECO has to run on that layout.

What was run, from a copy of part-route-7's build:

- ``make eco-rtl`` and ``make eco-bench`` on commit 65ceeef;
- ``make part-eco PART_VARIANT=repair PART_ECO_EDITS_ONLY=1 PART_CORES=4``, first on 65ceeef and then on 9c14eff, which writes 6_0_eco_edits.odb and stops before the route;
- ``signoff run signoff/dqs_part_eco.toml --only equiv,rtl,frozen -D odb=6_0_eco_edits.odb -j 4`` on that database.

``make -n`` showed beforehand that no stage of the partition's flow would run again, and the patched synthesis in the variant ``eco`` was already up to date with the patched RTL.

Patched RTL and bench
---------------------

The patch applied to the present rtl/ without fuzz. The bench of the ECO's design file gave 7 of 12 runs passing at seed 1:

.. list-table::
   :header-rows: 1

   * - run
     - result at seed 1
   * - workload, latency, fairness, events, order, axi_reset, registers
     - pass (workload 6.800 G cells/s)
   * - packet
     - 61,301 checks failed
   * - pause
     - 1,403 checks failed
   * - core_reset
     - 1,417 checks failed
   * - drr
     - 683 checks failed
   * - class7
     - 752 checks failed, 729 lanes idle beside an eligible port, 0 of 530 override grants missed

Every failing run is on a row of signoff/pending, and class7's 752 failed checks are the figure of its row. Seeds 2 to 4 were not run.

What broke
----------

The first edit run stopped in the net search::

    port 1: the D gate of s2_class_round is not class_round and the lock

We evaluated the mended netlist with the search's own 4,096 patterns and found four differences from the netlist that the ECO was written for:

- In ports 1 and 2, the D input of ``s2_class_round`` is a NOR3 of the lock and two OR4 trees over the eligible bits. The OR4 gates that it reads are gate clones (``clone14551``, ``clone14550`` in port 1) beside the original OR4 gates, which feed the request terms. The search expected every input to be high with ``class_round``, as the AND gates of ports 0 and 3 still are.
- In the same ports the request terms read ``class_spent`` in true polarity (an OAI21 giving ``class_round`` or not spent). The search knew the inverted one only, so class 7's term would have been moved onto a masked ``class_round`` instead of taking ``class7_waiting``.
- In port 3, class 5 has no net equal to its waiting bit, only its inverse (an OAI21 on the pause register's QN), so the search would have stopped there next.
- Class 3 in ports 1 and 2, and classes 3 and 4 in port 3, are made twice from the registers, once in each polarity, by gates of their own. The search took one net per class and would have left the other gate unmasked without a message.

Fix
---

``eco/class7_nets.py`` now sorts each input of the ``s2_class_round`` D gate into a term that is high with ``class_round`` or one that is high while some class is eligible, and accepts the gate when the AND of the first kind and the NOR of the second give ``class_round``. The loads of nets equal to a term, a clone and its original, go to one masked copy. A request term is known by ``class_spent`` in either polarity. Every gate that makes a waiting bit of classes 0 to 6 is found in both polarities, with its pause pin, which may carry the pause bit or its inverse.

``flow/eco/part_eco.tcl`` builds the same masks from the same registers. A pause pin that carries the inverse gets an INVx1 behind its class's OAI21 mask. Class 7's request term with ``class_spent`` in true polarity takes a NOR2 of ``class_spent[7]``'s QN and ``class7_waiting``. A ``class_round`` term of the eligible polarity with loads outside the request terms is cleared by an AO22, or by an AND2 once four AO22 are left for the class pointer and ``class_spent[7]``. No such load exists on this database, so the stage did not take that branch, and it was tried on a scratch table (below).

The edits then ran through in 243 s::

    port 0: 3 AND2x2, 4 AO22x1, 1 AOI21x1, 1 INVx2, 1 NAND2x1, 6 NOR2x1, 7 OAI21x1, 2 OR2x2
    port 1: 3 AND2x2, 4 AO22x1, 4 INVx1, 1 INVx2, 1 NAND2x1, 7 NOR2x1, 7 OAI21x1, 1 OR2x2
    port 2: 3 AND2x2, 4 AO22x1, 4 INVx1, 1 INVx2, 1 NAND2x1, 7 NOR2x1, 7 OAI21x1, 1 OR2x2
    port 3: 3 AND2x2, 4 AO22x1, 5 INVx1, 1 INVx2, 1 NAND2x1, 6 NOR2x1, 7 OAI21x1, 2 OR2x2
    changes: 110 spare gates used (12 AND2x2, 16 AO22x1, 1 AOI21x1, 13 INVx1, 4 INVx2, 4 NAND2x1, 26 NOR2x1, 28 OAI21x1, 6 OR2x2), 0 cells added, moved or removed
    D pins tied low: 76
    nets changed: 364, 254 of them with a wire destroyed

.. list-table:: Edits against the ECO on the RTL before the mends
   :header-rows: 1

   * - figure
     - part-eco-1 (part-route-4)
     - this run (part-repair-10)
   * - spare gates used, ports 0 to 3
     - 24, 31, 31, 25 (111)
     - 25, 28, 28, 29 (110)
   * - waiting gates masked
     - 28, 14 of them as copies on spare AOI21 (ports 1 and 2)
     - 32 in place, 15 of them on the inverted pause (13 INVx1)
   * - D pins tied low
     - 76
     - 76
   * - nets changed, with a wire destroyed
     - 387, 276
     - 364, 254

No waiting gate of the mended netlist feeds ``s2_class_round``, so no gate was copied and every mask goes on the waiting gate's own pause pin. Every port has 1 AND2 of 4, 2 AO22 of 6 and 1 OAI21 of 8 left, and port 3 has 3 INVx1 of 8.

Equivalence
-----------

::

    PASS  equiv        6 of 6 items passed, 142 s
            note: compared only with scan_en = 0
    PASS  frozen       6 of 6 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 270 s
            note: compared only with scan_en = 0
    SIGNOFF PARTIAL dqs_part_eco (not signed off): 3 passed

equiv and rtl proved 4,998 of 4,998 registers' next states, 74 of 74 outputs and 1,008 of 1,008 macro inputs equal to the patched synthesis and to the patched RTL, and 4,922 registers' clocks, edges, resets and sets. frozen found no change of ports, clock tree, placement, pins, pin order or outline, with 0 cells added, removed or moved, 110 resized (the SLVT swaps of the spares in use) and 254 nets to be routed again.

Scratch tables
--------------

Three copies of the net table, each edited by hand, were run through the same edits into scratch variants and proved with ``--only equiv``:

.. list-table::
   :header-rows: 1

   * - change to the table
     - equiv
   * - port 1, class 3's OA21 waiting gate (pause inverted) left out
     - FAIL, 103 of 4,998 registers and 14 of 1,008 macro inputs differ (port 1's queue read address among them)
   * - port 1, class 3's second gate, the OAI21 that makes the inverse, left out
     - PASS
   * - port 2, three request-term pins moved onto masked ``class_round`` terms of the eligible polarity (2 AO22, then 1 AND2 behind an INVx1)
     - PASS, 114 spare gates

The first row shows that a waiting gate on the inverted pause needs the new mask. The second shows that the check does not see the second gate of a class. That gate feeds the class round robin through an OA33 beside class 2's inverse, and why its unmasked value never reaches a register from reachable states was not traced. The stage masks it anyway, so that the ECO follows the patched RTL in every state, as part-eco-1 did for class 7's request term. The third row shows that the AO22 and AND2 branch builds a correct mask. Request terms of classes 0 to 6 may take either copy, so it does not show that the check would catch a wrong one there.

Not run
-------

- The ECO's detailed route, its reroute rounds and the slew step, whose routers have peaked above 40 GB, and so also the Vt repair, the final report, the GDS and the views.
- Timing. On a routed source the session still holds the old parasitics of the changed nets, so it prints no figures after the edits. Note that the masks of the 15 pause pins that take the inverse are two gates from the registers (OAI21 and INVx1) where part-eco-1's were one, on the S1 path toward the macros' read address, and that part-repair-10 already misses setup by 20.1 ps.
- The sign-off groups other than equiv, rtl and frozen.
- The bench at seeds 2 to 4, and gate simulation on the edited netlist.

Edits on part-repair-11
-----------------------

The same edits ran on the repaired database of the new layout (part-route-8 with part-repair-11), on a clone of commit 02d7c74: ``make eco-rtl part-eco-synth``, ``make part-eco PART_ECO_EDITS_ONLY=1 PART_CORES=4`` and ``signoff run signoff/dqs_part_eco.toml --only equiv,rtl,frozen -D odb=6_0_eco_edits.odb -j 4``. The net search needed no change. The stage used 110 spare gates, with the same counts per port and type as above, tied 76 D pins low and changed 364 nets, 254 with a wire destroyed, and equiv, rtl and frozen passed (149, 262 and 185 s). The ECO's route, slew step and sign-off on this layout were not run.
