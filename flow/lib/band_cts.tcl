# ============================================================================
# band_cts.tcl : macro clock lead, port budgets and repair on the built tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cts_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ---- Macro clock -----------------------------------------------------------

# One strong root buffer at the clk pin and one buffer per SRAM beside the
# middle of its pin edge.
set port_net  [[$block findBTerm clk] getNet]
set pin_box   [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk     [odb::dbNet_create $block clk_macro_trunk]
$trunk setSigType CLOCK
cts_buffer macro_clock_root sg13g2_buf_16 $port_net $trunk [$pin_box xMin] [expr {[$pin_box yMin] - 40 * $dbu}]

set old [$block findNet clk_macro]
set leaf 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set away [expr {round(($::env(BAND_MACRO_HALO) + 2.0) * $dbu)}]
  set y    [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $away : [$box yMax] + $away}]
  set net  [odb::dbNet_create $block "clk_macro_$leaf"]
  $net setSigType CLOCK
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    $iterm connect $net
  }
  cts_buffer "macro_clock_leaf_$leaf" sg13g2_buf_8 $trunk $net $x $y
  incr leaf
}
odb::dbNet_destroy $old

# ---- Port budgets ----------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the mode's constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ---- Lead ------------------------------------------------------------------

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $times CLK $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc macro_lead {} {
  set registers [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK]]
  set macros [get_pins -hierarchical {*/A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK}]
  if {[llength $macros] != 16} {
    error "macro clock: [llength $macros] SRAM clock pins found, 16 expected"
  }
  return [expr {1e9 * ([mean_arrival $registers slow] - [mean_arrival $macros slow])}]
}

# The lead must lie between 0.9 and 1.1 ns at the slow corner. A short lead
# gets a delay cell ahead of the register tree, a long one on the trunk.
for {set round 0} {$round < 4} {incr round} {
  set lead [macro_lead]
  puts [format "macro clock: lead %.3f ns at the slow corner" $lead]
  if {$lead >= 0.9 && $lead <= 1.1} {
    break
  }
  if {$lead < 0.9} {
    set driven $port_net
    set name "register_clock_delay_$round"
  } else {
    set driven $trunk
    set name "macro_clock_delay_$round"
  }
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [$driven getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "macro_clock_root"} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  cts_buffer $name sg13g2_dlygate4sd3_1 $driven $delayed [$pin_box xMin] [expr {[$pin_box yMin] - 60 * $dbu}]
  estimate_parasitics -placement
}

# ---- Repair ----------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "macro clock: final lead %.3f ns at the slow corner" [macro_lead]]
report_worst_slack -max
report_worst_slack -min
