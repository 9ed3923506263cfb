# LIBRARIES AND DATABASE
# One corner a session, with the partition's view of the same corner.
foreach lib $::env(TOP_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS WITHOUT A DRIVING CELL
# write_timing_model counts a driving cell into every arc, so the func SDC is read with its
# set_driving_cell lines ignored. The SDC is shared with the flow and sign-off, which keep them.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEW
set corner $::env(TOP_VIEW_CORNER)
write_timing_model -library_name dqs_top_$corner -cell_name dqs_top $::env(TOP_VIEWS)/dqs_top_$corner.lib
