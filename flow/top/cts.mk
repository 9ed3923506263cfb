# CLOCK TREE
# A tree of BUFx12 keeps the insertion delay short. Timing repair runs in the hook, after the
# FIFO clock pins are back on the register tree and the port budgets are read against it.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
# The builder's own choice of 30 sinks within 50 um left leaf buffers 42 to 54 um from some of
# their pins, which read up to 90 ps of clock pin slew at TT against 60 (top-signoff-10).
export CTS_CLUSTER_SIZE       = 15
export CTS_CLUSTER_DIAMETER   = 25
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_timing.tcl

# REPAIR MARGINS
export HOLD_SLACK_MARGIN = 10
