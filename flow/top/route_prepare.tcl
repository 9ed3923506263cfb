# LAYER CAPACITY
# The floorplan stored these settings, and they are read again so that a change reruns from here.
source $::env(TOP_FLOW_DIR)/route_layers.tcl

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
