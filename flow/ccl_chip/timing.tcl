# ============================================================================
# timing.tcl : one corner's timing of the placed or clocked top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

# After the tree, the port budgets count from this corner's mean arrival.
if {[string match 4_* $::env(STAGE_DB)]} {
  set ::clock_tree_built 1
  read_sdc $::env(CHIP_SDC_FILE)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "corner $::env(CORNERS) at $::env(STAGE_DB)"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# ----------------------------------------------------------------------------
# Failing endpoints and worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1 -format end
report_checks -path_delay min -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [get_ports {ED[*] ESTB}] -format end -group_path_count 13
report_checks -path_delay min -to [get_ports {ED[*] ESTB}] -format end -group_path_count 13
