# Constraints against the built tree, then repair

# The port budgets count from the tree's mean arrival, which exists only
# now. ORFS has dropped SDC_FILE by this stage, hence BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
