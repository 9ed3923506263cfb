Crossings 1: the reset pins on the placed top, before and after the AXI mend
============================================================================

The AXI slave took its acceptance, full flags and register enables from the raw ``arst_n`` pin until commit 4388321, which put them on the synchronized reset and left the pin only the five handshake outputs. signoff/dqs_top.toml then lost the crossing waiver of ``arst_n``, and the pin falls under the synchronizer entry, which the sign-off command's crossing check verifies on the netlist. That check reads the final netlist of the routed top, which has not been rebuilt since. This run judges the same check on placed tops instead.

What was run: ``make top-place TOP_PART_SOURCE=placed`` at 4 threads in two clones of cfdc452, on the views that ``make top-abstract`` wrote from the partition's clock-tree database of the release run on 301d169 (the partition's RTL is the same). One clone kept cfdc452's RTL, the other took rtl/ from 81279b5, before the top's mends, with cfdc452's signoff/dqs_top.toml in both. ``signoff run ... --only crossings`` then ran in each on a copy of signoff/dqs_top.toml in the build folder that names the placed database (``3_place.odb``) in place of the routed one, with the placed partition views as ``-D`` entries.

.. code-block:: text

   rtl/ of 81279b5  FAIL  crossings    5 of 6 items passed
                           fail synchroniser/rst_n: arst_n reaches u_axi.u_read_address_gate.ENA, which is no flip-flop,
                           arst_n reaches u_axi.u_write_address_gate.ENA, which is no flip-flop,
                           arst_n reaches u_axi.u_write_data_gate.ENA, which is no flip-flop and 9 more
   cfdc452          PASS  crossings    6 of 6 items passed

.. list-table:: Registers and gates that each reset pin reaches in the functional mode (the check's crossings.tsv)
   :header-rows: 1

   * - pin
     - rtl/ of 81279b5
     - cfdc452
   * - ``arst_n``
     - ``u_axi_reset_sync.first_stage``, the three clock gates' enables, the full flags of the read address, write address and write data, ``read_lost``, ``write_lost``, ``bvalid_held``, ``rvalid_held`` and both response registers
     - ``u_axi_reset_sync.first_stage``
   * - ``rst_n``
     - ``u_reset_sync.first_stage``
     - ``u_reset_sync.first_stage``

So the check tells the two apart, and the mended slave meets the synchronizer scheme with no waiver. The judgement on the routed top, which the sign-off run of the top makes, waits for the top's next layout run. The check's structure note applies here too: it verifies the structure only, not pulse widths.
