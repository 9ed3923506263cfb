# GLOBAL ROUTE
# Layer capacities are set in the floorplan's FASTROUTE_TCL and again before global routing.
export FASTROUTE_TCL          = $(TOP_FLOW_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/route_finish.tcl
export TOP_GRT_SLEW_MARGIN    = 25
