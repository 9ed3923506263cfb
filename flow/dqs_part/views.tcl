# LIBRARIES AND DATABASE
foreach lib $::env(PART_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_FINAL_ODB)

# CONSTRAINTS WITHOUT A DRIVING CELL
# write_timing_model counts a driving cell into every arc, so the func SDC is read with none.
# Its port budgets do not enter the model.
set part_driver ""
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
read_spef $::env(PART_FINAL_SPEF)
set_propagated_clock [all_clocks]

# A source latency would enter every arc of the model, so it is cleared.
set_clock_latency -source 0 [all_clocks]

# VIEWS
set corner $::env(PART_VIEW_CORNER)
write_timing_model -library_name dqs_part_$corner -cell_name dqs_part \
  $::env(PART_VIEWS)/dqs_part_$corner.lib
if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/dqs_part.lef
}
