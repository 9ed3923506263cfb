source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set mode $::env(TOP_VIEW_MODE)
set views $::env(TOP_VIEWS)

# NETLIST, LEF AND SPEF
# ASAP7 has one set of extraction rules, so the three corners' SPEF are one extraction.
if { $mode eq "func" } {
  write_verilog -remove_cells [find_physical_only_masters] $views/dqs_top.v
  write_abstract_lef -bloat_occupied_layers $views/dqs_top.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {ss tt ff} {
    write_spef $views/dqs_top_$corner.spef
  }
}

# CONSTRAINTS
# The mode's SDC is read once the tree is built, so the port budgets take the registers' mean
# clock arrival in this layout, and is written out with the numbers resolved.
if { $mode eq "func" } {
  read_spef $views/dqs_top_ss.spef
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env([expr { $mode eq "func" ? "TOP_FUNC_SDC" : "TOP_SHIFT_SDC" }])
write_sdc -no_timestamp $views/dqs_top_$mode.sdc
