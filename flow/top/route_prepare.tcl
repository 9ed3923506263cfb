# LAYER CAPACITY
# The floorplan stored these settings, and they are read again so that a change reruns from here.
source $::env(TOP_FLOW_DIR)/route_layers.tcl

# SLEW MARGIN
# The flow's repair after global routing judges slew on the global route's estimate, which read the
# 338 pins that the routed top had over the limit 19% lower on average, and up to 45% lower
# (top-route-13). It therefore repairs to a margin below the limit. Only that repair reads the
# variable, so placement keeps its own.
set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)

# PARTITIONS AS CORE CELLS
# The global router takes M7 away over the whole of a BLOCK whose obstructions end on M6, when M7
# is the top routing layer. The partitions then leave no vertical track between the strips. As a
# CORE master the partition keeps its M1 to M6 obstructions and M7 stays free between the
# straps. route_finish.tcl makes it a BLOCK again before the database is written.
set part_master [[ord::get_db] findMaster dqs_part]
if { $part_master eq "NULL" || [$part_master getType] ne "BLOCK" } {
  utl::error FLW 950 "dqs_part is not loaded as a BLOCK."
}
$part_master setType CORE

# PARTITION EDGES
# The partition's LEF obstructs its core only, 1.08 um inside its east and west edges and 0.09 um
# above its south edge, and top-route-11 ran FIFO nets on M6 in those strips into the ends of the
# partitions' M6 supply pins (12 of its 59 markers, at the east edges of u_part1 and u_part2,
# beside the pins of u_fifo2 and u_fifo3). The strips are obstructed on M1 to M6 at the top, since
# the partition's own wires may also use them. Its signal pins are all on the north edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dqs_part" } {
    continue
  }
  set box [$inst getBBox]
  set core_x [ord::microns_to_dbu 1.08]
  set core_y [ord::microns_to_dbu 0.091]
  set strips [list \
    [list [$box xMin] [$box yMin] [expr { [$box xMin] + $core_x }] [$box yMax]] \
    [list [expr { [$box xMax] - $core_x }] [$box yMin] [$box xMax] [$box yMax]] \
    [list [$box xMin] [$box yMin] [$box xMax] [expr { [$box yMin] + $core_y }]]]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set tech_layer [$tech findLayer $layer]
    foreach strip $strips {
      set found 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if { [$shape getTechLayer] eq $tech_layer && \
             [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $strip } {
          set found 1
        }
      }
      if { !$found } {
        odb::dbObstruction_create $block $tech_layer {*}$strip
      }
    }
  }
}
