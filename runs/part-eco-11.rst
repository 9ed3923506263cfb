Partition ECO 11: the class-7 ECO on the rebuilt partition, not finished
========================================================================

The class-7 ECO (``make part-eco PART_CORES=6``, commit 30cb842) was started on the repaired partition of the rebuilt part-route-10, after part-eco-10 had shown that its edits use 100 spare gates on this netlist and pass equivalence.

The first start ran beside the top's detailed route (18.3 GB). Its ECO route grew by about 6 GB for each tenth of the die in the first pass, to 21.5 GB at 11 min. The run was held (SIGSTOP) when 4 GB were left, and then killed, since it could not go on while the top's route ran. The second start ran beside the top's clean round. It reached 21.1 GB at 40% of its first pass, was held again at 3 GB free, and the kernel stopped it when the clean round grew past the machine (top-route-17)::

   Completing 40% with 1368 violations.
   elapsed time = 00:02:02, memory = 21076.38 (MB).
   bash: line 1: 30077 Killed   .../openroad -exit -no_init -threads 6 -no_splash .../flow/eco/part_eco.tcl

A third start ran alone after the top's build had stopped; its result is given below where it finished in this session.

The ECO's route needs the machine to itself, as make signoff runs it. Its memory grows with the die swept, like the top's clean round, since both hold every net that they do not route as fixed shapes with obstructions beside the routed ones.
