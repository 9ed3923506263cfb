Partition clock tree and a routing stop at the register-file pins
=================================================================

The partition was taken on from placement through the clock tree and global routing (``make part-cts part-grt``, 4 threads). The tree uses BUFx12 buffers with clock wires estimated on M5. The 16 register-file clock pins are taken off the net before the tree is built and hung on the leaf net of the nearest flop afterwards, so that the macros are clocked with the registers around them. Timing is repaired after the tree with the constraints read again (the stock report of the tree step shows the slack before that repair, -135.6 ps, and is not the figure below).

The first detailed route stopped after 14.5 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net g_port\[0\].u_port/queue_read_data\[19\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

All eight such nets ended on register-file pins. The queue macros stood flush with the core at y = 1.08 um, which put every M4 pin of the macros between two M4 tracks, and the group macros were off their tracks too. The macro script now moves each macro up to the first row that puts its pins on the tracks (queue macros at y = 2.16 um, group macros at 38.88 um), and the floorplan check has a ``macro_pin_tracks`` item, which failed on the old placement (1,432 of 1,432 pins off their tracks) and passes on the new one. The flow was rebuilt from synthesis.

.. list-table::
   :header-rows: 1

   * - 
     - first pass (part-place-3)
     - rebuild (part-place-4)
   * - cells after placement (no taps)
     - 36,615
     - 36,581
   * - WNS after detailed placement, SS
     - -16.4 ps
     - -25.4 ps
   * - cells after the tree, utilization
     - 45,709, 61.8%
     - 45,829, 61.8%
   * - hold buffers added after the tree
     - 5,808
     - 7,498
   * - setup after the tree, SS (worst, total)
     - -2.0 ps
     - -9.0 ps, -17.1 ps
   * - hold after the tree, SS and FF
     - +20.4 ps, +9.7 ps
     - +11.4 ps, +9.5 ps
   * - setup after the tree, FF
     - +178.0 ps
     - +230.4 ps
   * - global route overflow
     - 0 (M2 46.5%, M3 45.3%)
     - 0 (M2 46.3%, M3 45.4%)
   * - setup after global route, SS (worst, total)
     - -3.97 ps
     - -3.76 ps, -24 ps
   * - detailed route
     - stopped on macro pin access
     - 

The clock insertion delay is 343 to 383 ps. The worst setup endpoints before the repair were the enables of the write-back stage 0 clock gates, which come straight from the grant logic while the gates are clocked about 180 ps before the flops. Registering those enables, or leaving stage 0 ungated, is the next RTL change for this path.

Not checked in these runs: routing DRC, antennas, IR drop and the sign-off timing with extracted parasitics.
