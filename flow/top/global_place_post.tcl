source $::env(TOP_FLOW_DIR)/place_relays.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
