# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
