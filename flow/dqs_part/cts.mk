# CLOCK TREE
# A tree of BUFx12 keeps the insertion delay short. Timing repair runs in the hook, after the
# register file clock pins are back on the tree and the port budgets are read against it.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PART_FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PART_FLOW_DIR)/cts_timing.tcl

# REPAIR MARGINS
# Hold inside the partition reads a few ps worse once the top is timed flat, so hold is
# repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10
# Setup came out 9 ps short after routing and 2.5 ps short at sign-off with no margin, so the
# repairs after the tree and after global routing aim 10 ps above the period.
export SETUP_SLACK_MARGIN = 10
