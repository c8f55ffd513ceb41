# ============================================================================
# cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The constraints are read again once the tree exists, so that every port
# delay counts from the mean clock arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
