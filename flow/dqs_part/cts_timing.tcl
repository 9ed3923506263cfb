# PORT BUDGETS AFTER THE TREE
# at_mean_arrival takes a reference pin only once the tree is built, so the SDC is read again
# before timing repair, which the tree step itself skips.
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
