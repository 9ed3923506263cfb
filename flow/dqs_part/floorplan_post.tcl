source $::env(PART_FLOW_DIR)/scan_insert.tcl
source $::env(PART_FLOW_DIR)/check_constraints.tcl
