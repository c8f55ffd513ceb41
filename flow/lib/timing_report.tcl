# ============================================================================
# timing_report.tcl : slow-corner timing of a band
# ============================================================================

source $::env(REPORT_SETTINGS)
read_db $::env(REPORT_DB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set variable "[string toupper $corner]_LIB_FILES"
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
# A database with a built tree is timed with propagated clocks.
set ::clock_tree_built [info exists ::env(REPORT_TREE)]
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_tns -max
report_worst_slack -max
report_worst_slack -min

report_checks -scenes slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -slack_max 0.0
report_checks -scenes slow -path_delay max -path_group CLK -group_path_count 3 -fields {fanout cap slew} -digits 3
