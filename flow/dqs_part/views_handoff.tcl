# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(PART_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_FINAL_ODB)
set views $::env(PART_VIEWS)
set mode $::env(PART_VIEW_MODE)

# NETLIST AND SPEF
# ASAP7 has one set of extraction rules, so the three corners' SPEF are one extraction.
if { $mode eq "func" } {
  write_verilog -remove_cells [find_physical_only_masters] $views/dqs_part.v
  foreach corner {ss tt ff} {
    file copy -force $::env(PART_FINAL_SPEF) $views/dqs_part_$corner.spef
  }
}

# CONSTRAINTS
# Each mode's SDC is read once the tree is built, so that the port budgets take the registers'
# mean clock arrival in this layout, and is written out with the numbers resolved. A mode has
# a session of its own, since constraints add up.
read_spef $::env(PART_FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env([expr { $mode eq "func" ? "PART_FUNC_SDC" : "PART_SHIFT_SDC" }])
write_sdc -no_timestamp $views/dqs_part_$mode.sdc
