Bypass 1: the address compares off the end of the queue choice
==============================================================

Every worst path of the partition at detailed placement ends at the write-back's ``queue_hits`` flops: the class, group and queue round robins set the queue macro's read address, and the read cycle then compares that address with each write-back stage (loads-1, -44.8 ps). We tried to take the compares off the end of the queue choice in two ways, each in a copy of 301d169 with ``make part-place`` at 4 threads, and compared them with the same stage of the release run on 301d169, which gave loads-1's figures exactly.

- S2 compare: the read cycle registers the address and compares only the class and group bits with the stages, and S2 compares the queue bits and the fields from flops while the macro is read.
- Four candidates: the read cycle compares each stage with all four queue words of the chosen group and registers the results with the chosen word's place in the group, and S2 selects that word's result.

A first form of the second way, which selected the result in the read cycle, was mapped back by synthesis into one compare behind the read address and placed at -93.9 ps, so it is left out of the table.

.. list-table::
   :header-rows: 1

   * - 
     - 301d169
     - S2 compare
     - four candidates
   * - detailed placement WNS, TNS
     - -44.8 ps, -2.47 ns
     - -81.4 ps, -36.6 ns
     - -105.7 ps, -95.3 ns
   * - worst path
     - ``pause_held`` to ``queue_hits`` (read cycle)
     - ``read_address`` through the S2 compare and the bypass to ``class_view`` (S2)
     - queue macro through the bypass to ``classes`` (S2)
   * - worst path from each port's queue macro
     - -10.0, +24.5, +4.5 and -14.9 ps
     - not measured
     - -51.3, -46.6, -105.7 and -67.9 ps

Both ways shorten the read cycle, but the bypass select then arrives in S2 with or after the macro's data, and S2 had no more slack than the read cycle (-14.9 ps at worst from the macro on 301d169). Neither is taken, and the RTL is unchanged. The testbench gave the same output as on 301d169 with either change. A mutant of the S2 compare that compared bit 0 of the queue bits alone failed workload, packet, events and pause, and one of the first form of the second way that selected the other queue word failed workload and fairness (the output was read only that far). No mutant of the four candidates was run.
