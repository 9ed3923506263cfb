# FINAL REPORT
# The stock report reads the extracted parasitics once for both corners, which leaves hold at
# the fast corner a few ps off. The hook reads them for each corner before its own report.
export POST_FINAL_REPORT_TCL = $(PART_FLOW_DIR)/final_timing.tcl
