# ============================================================================
# check_placed.tcl : supplies and constraints of the placed band
# ============================================================================

# Buffers added since the power grid get their supply pins here.
global_connect

# ---- Supplies --------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open
    }
  }
}
if {$open > 0} {
  error "supply: $open supply pins unconnected"
}

# ---- Constraints -----------------------------------------------------------

# With the chains stitched every port and register must be timed.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
