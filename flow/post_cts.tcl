# -----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then repair
# -----------------------------------------------------------------------------

# Port budgets follow the mean register arrival once the tree exists
set ::clock_tree_built 1
source $::env(CMC_SDC)

repair_timing_helper
detailed_placement
