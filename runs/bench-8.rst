Bench 8: the lock prefetch, the cancel swap and the shaper from picks made
==========================================================================

Three faults were open against the RTL beside the debt cause. A port whose next choice after a locked packet lay in another group of the locked class waited one to three cycles for that group, because an S1 under a lock made no prefetch (design review R5-4). A head's load that its class dropped blocked the class's own load ahead of need for a cycle. And a shaper bucket of depth 4 lost a fifth of its rate beside busy ports of its partition, because the top counted as in flight every pick that ``port_ok`` allowed, and the bucket was clamped at its depth while its picks were still on their way to being charged.

What changed
------------

- The S1 prefetch also runs under a lock, with the locked group as the current one, and the last cell's S2 swaps it in when the locked group stops being eligible (c15979b).
- A grant cancelled for group debt hands the cache to the prefetched group when that group is eligible. A dropped load no longer blocks its class's load ahead of need in its second cycle (c15979b).
- The partition reports its lane picks on ``port_picked``. The top counts the picks that were made, and the shaper's clamp stands above the depth by the picks made and not yet charged, with one cell of room for the pick of the clamp's own cycle, which the next cycle takes back unless ``port_picked`` shows that pick (808404d, 1b7054e).
- Depth 4 still fell short of the rate beside busy ports, so the least depth is now 5 (5b4b85c).

The testbench gained three checks, each seen to fail on the RTL before the change: a port with ``SHAPE_BURST`` 0 at 0.4214 cells per cycle beside three busy ports, the whole block in packet mode with every quantum at 255 so that no node is in debt, and random heads in cell mode on one partition (7c122e9, 850a72f, afb6273). The checker takes the least depth of 5 and also fails a first burst shorter than the depth (fb6528b, efa0265).

What was run
------------

``make bench`` on main at 0da458e, seed 1, and ``make eco-bench`` on the same commit. The egress run was also run on seeds 2 to 5 with the RTL of 808404d and with the least depth put back to 4 in a copy. A variant that hid a group from the choice until its load, for the head at an unpicked port, was run on the bench in a copy and not taken (see below).

.. list-table::
   :header-rows: 1

   * - figure (seed 1)
     - before (35c4290)
     - after (0da458e)
   * - lock_end_lost_lanes (packet)
     - 139 after 169 locked packets
     - 0 after 227 locked packets
   * - dropped_load_lost_lanes (packet)
     - 124 in 124 rounds
     - 0 in 124 rounds
   * - unpicked_head_lost_lanes (packet)
     - 256 in 256 rounds
     - 256 in 256 rounds
   * - packet mode without debt, six-cell and three-cell frames
     - 7.371 and 6.026 grants per cycle (figure from the check's own commit)
     - 8.000 and 8.000, slowest port 0.500
   * - packet mode at the reset quanta, six-cell and 36-cell frames
     - 7.140 and 6.058
     - 7.152 and 6.055
   * - random_heads_idle_lanes (events)
     - 3 (the check did not exist then, figure from its own commit)
     - 2 (4 on the ECO's list)
   * - port at 0.4214 beside busy ports, ``SHAPE_BURST`` 0
     - 0.3259 (depth 4, figure from the check's own commit)
     - 0.4210 (depth 5), 0.4211 to 0.4214 on seeds 2 to 5
   * - every depth at ``SHAPE_RATE`` 25571 (0.3902)
     - 0.3902
     - 0.3902
   * - first burst after an idle time, excess over the bound
     - -0.184 cells
     - -0.092 cells
   * - runs passing, main list and ECO's list
     - 8 of 12 and 7 of 12 (without the new checks)
     - 7 of 12 and 7 of 12

Main list after the change: workload, latency, fairness, order, axi_reset, registers and egress pass. packet (61,201 checks), events (3), pause (1,362), core_reset (702) and drr (635) fail. On the ECO's list class7 now passes, and the same five fail. Workload stays at 6.800 G cells/s and the latency at 8 cycles.

The depth of 4, with the exact clamp, gave 0.4181 to 0.4189 beside busy ports on seeds 1 to 5. The flag reserves a possible pick in each of the next two cycles, so a bucket of 4 has only two cells of room above that reservation while its port waits for a lane. Depth 5 has three and reached 0.4210 to 0.4214.

What stays open
---------------

- The head at an unpicked port (R5-7) loses the same 256 lanes, and it is what the random_heads phase finds. A variant that hid a group from the choice until a load brought it kept the port ready with its old choice, but a port had to be held back whenever a hidden group would change where a round starts, and 247 of the 256 lanes stayed lost. The group's load has to start in the head's own cycle, and the group read of that cycle goes to the prefetch. The variant was not taken.
- After a dropped load the port still waits one cycle, the load's second cycle. The dropped_load phase does not judge it, because both lanes of that cycle go to other ports there.
- The debt cause is unchanged. packet, pause, core_reset and drr fail on it.
- The Murphi port model still had the old load rule when these runs were made.
