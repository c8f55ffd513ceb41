# ============================================================================
# cts.tcl : band clock trunk, port budgets and repair on the built tree
# ============================================================================

# ---- Clock cells added by hand ----------------------------------------------
proc clock_buffer {name master input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}[lmap value $location {expr {round($value)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

source $::env(CHIP_CLOCK_FANOUT_TCL)
source $::env(CHIP_GATE_CLOCK_TCL)
source $::env(CHIP_BAND_CLOCK_TCL)
source $::env(CHIP_PAD_DRIVERS_TCL)

# The constraints are read again once the tree exists, so that every port
# delay counts from the mean clock arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Hold buffers and legalization slow some setup paths again, so setup gets a
# second round and hold is checked once more after it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_leads repaired
