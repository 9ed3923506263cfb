Top route 12: the wider M8/M9 mesh and the partitions' edge strips
==================================================================

The top was routed again from global route on part-route-6's views, with the M8/M9 mesh of top-place-4 and the partitions' 1.08 um edge strips obstructed on M1 to M6 (``make top-route TOP_ROUTE_END_ITER=3 THREADS=6``, commit f17a4c9, beside the partition's repair stage). The strips were closed because 12 of top-route-11's 59 markers were M6 wires of FIFO nets in them, against the ends of the partitions' M6 supply pins. Synthesis to clock tree ran first on the new mesh (the floorplan changed), and a first route on the old route settings was stopped in its first pass when the strips were added.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-11
     - top-route-12
   * - global route: setup at SS
     - +1.4 ps
     - -1.3 ps (2 endpoints)
   * - global route: overflow, wire
     - 0, 310,702 um
     - 0, 319,258 um
   * - detailed route, passes 0 to 3
     - 8,549, 1,070, 774, 59
     - 9,107, 1,206, 787, 50
   * - after the route: setup at SS
     - +2.4 ps
     - -11.8 ps (1 endpoint)
   * - after the route: hold at FF
     - -22.5 ps
     - -5.8 ps, total -48.9 ps
   * - time, memory of the detailed route
     - 50 min, 14.2 GB
     - 69 min, 18.6 GB

Markers
-------

The 50 markers after pass 3 (13 M6 shorts, 6 M6 spacing, and 31 on M1 to M5 and M7):

- 19 lie on the new obstruction at the west edge of ``u_part2`` (x = 270.43 um, y = 87.8 to 96.0 um), on M2 to M6, where the pins of ``u_fifo1`` face the partition across 3.06 um. With the strips closed, the FIFO's pin escapes have that gap alone, and the router still runs some of them into the strip. The east edges of ``u_part1`` and ``u_part2``, where top-route-11's M6 markers lay, now hold 2 markers (x = 258.49 and 391.99 um).
- 9 are M6 and M7 shorts and spacing markers at y = 7.94 um and 6.40 um beside the south edges of ``u_part1`` to ``u_part3``, between a net and the partition's obstruction and the VSS and VDD straps.
- 7 are M3 shorts and spacing markers of signal wires against VSS rail stacks at y = 111.76 um in the north strip, as in top-route-11, and the rest are single spacing markers on M1 to M7 in the north strip.

The FIFO pin escapes are the main cause left. A FIFO whose pins face a partition leaves them a 3.06 um channel, and the closed strips take the 1.08 um that the router had borrowed.
