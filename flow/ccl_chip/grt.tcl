# ============================================================================
# grt.tcl : parasitics of the global route for per-corner reports
# ============================================================================

# A later session cannot estimate parasitics from the saved guides, so the
# global route's own estimate is written out for timing.tcl. The router adds
# the corner to the file name (5_1_grt_slow.spef, 5_1_grt_fast.spef).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
