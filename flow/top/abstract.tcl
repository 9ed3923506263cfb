# LIBRARIES AND DATABASE
foreach lib $::env(PART_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_PLACED_ODB)
read_sdc $::env(PART_MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The clock is ideal until the partition's tree is built, so clock to output leaves out the
# insertion delay. A source latency would enter every arc, so it is cleared.
set_clock_latency -source 0 [all_clocks]
set corner $::env(PART_CORNER)
write_timing_model -library_name dqs_part_$corner $::env(PART_ABSTRACT_DIR)/dqs_part_placed_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(PART_ABSTRACT_DIR)/dqs_part_placed.lef
}
