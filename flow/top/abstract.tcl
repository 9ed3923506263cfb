# Timing view of the placed partition at one corner, and its LEF from the slow session.
foreach lib $::env(PART_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_PLACED_ODB)
read_sdc $::env(PART_MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Ideal clocks before the partition's tree is built, so clock-to-output misses the insertion delay.
set_clock_latency -source 0 [all_clocks]
set corner $::env(PART_CORNER)
write_timing_model -library_name dqs_part_$corner $::env(PART_ABSTRACT_DIR)/dqs_part_placed_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(PART_ABSTRACT_DIR)/dqs_part_placed.lef
}
