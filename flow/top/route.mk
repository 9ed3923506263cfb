# GLOBAL ROUTE
# Layer capacities are set in the hook, in place of the platform's.
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
