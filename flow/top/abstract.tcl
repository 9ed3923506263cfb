# LIBRARIES AND DATABASE
foreach lib $::env(PART_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_PLACED_ODB)
read_sdc $::env(PART_MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK
# On the clock tree database the views carry the tree's insertion delay, on the clock pin and in
# every arc, as the routed views do. Its wires are estimated on M5, as in the partition's tree
# step. On the placed database the clock is ideal, and clock to output leaves out the insertion.
if { $::env(PART_CLOCK_TREE) } {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# VIEWS
# A source latency would enter every arc, so it is cleared.
set_clock_latency -source 0 [all_clocks]
set corner $::env(PART_CORNER)
write_timing_model -library_name dqs_part_$corner $::env(PART_ABSTRACT_DIR)/dqs_part_placed_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(PART_ABSTRACT_DIR)/dqs_part_placed.lef
}
