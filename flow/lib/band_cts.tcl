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

# ---- Clock fanout ----------------------------------------------------------

# The tree builder can leave a small gated branch with more than eight sinks
# on one buffer, beyond the kit's fanout limit of 8. The sinks of such a net
# are split west to east among new buffers of eight sinks each.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set branch [odb::dbNet_create $block "[$net getName]_split_$first"]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $sink_x
      incr y $sink_y
    }
    cts_buffer "[$net getName]_split_buffer_$first" sg13g2_buf_8 $net $branch \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  }
  puts "clock fanout: [$net getName] split, [llength $sinks] sinks"
  incr split
}
puts "clock fanout: $split nets split"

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

# Moves the loads of one clock net behind a new cell of the given master and
# returns the cell. The macro trunk root stays on the port net.
proc insert_delay {driven name master location} {
  set block   [ord::get_db_block]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [$driven getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "macro_clock_root"} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set inst [cts_buffer $name $master $driven $delayed {*}$location]
  estimate_parasitics -placement
  return $inst
}

proc remove_delay {inst} {
  set driven  [[$inst findITerm A] getNet]
  set delayed [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$delayed getITerms] {
    $iterm disconnect
    $iterm connect $driven
  }
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}

# The lead must lie between 0.9 and 1.1 ns at the slow corner, and it is
# trimmed to within 0.02 ns of 1.0 ns, because the routed and extracted band
# reads it about 0.05 ns longer than the placement estimate here (flow-11:
# 1.063 ns estimated, 1.104 to 1.114 ns extracted in object_labeler). A short lead gets a cell ahead of the register tree, a long one a
# cell on the macro trunk. Each candidate is tried in place and the one that
# lands nearest 1.0 ns is kept, because the delay of a cell at either root
# depends mostly on the load and slew it leaves there (a buf_1 ahead of the
# register tree adds 0.6 ns).
set ::lead_tolerance 0.02
proc trim_lead {tag port_net trunk location} {
  set lead_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  for {set round 0} {$round < 3} {incr round} {
    set lead [macro_lead]
    puts [format "macro clock: lead %.3f ns at the slow corner (%s)" $lead $tag]
    if {abs($lead - 1.0) <= $::lead_tolerance} {
      return
    }
    if {$lead < 1.0} {
      set driven $port_net
      set name "register_clock_delay_${tag}_$round"
    } else {
      set driven $trunk
      set name "macro_clock_delay_${tag}_$round"
    }
    set best ""
    set best_error [expr {abs($lead - 1.0)}]
    foreach master $lead_cells {
      set trial [insert_delay $driven "${name}_trial" $master $location]
      set trial_lead [macro_lead]
      remove_delay $trial
      puts [format "macro clock: %s would give %.3f ns" $master $trial_lead]
      if {abs($trial_lead - 1.0) < $best_error} {
        set best $master
        set best_error [expr {abs($trial_lead - 1.0)}]
      }
    }
    if {$best eq ""} {
      return
    }
    insert_delay $driven $name $best $location
    puts "macro clock: $name is $best"
  }
}

# A cell at either root moves the lead by 0.15 ns or more, so each macro's
# own leaf buffer is then sized to bring that macro's pins nearest 1.0 ns.
proc leaf_lead {leaf} {
  set registers [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK]]
  set pins [get_pins -of_objects [get_nets [[[$leaf findITerm X] getNet] getName]] -filter "direction == input"]
  return [expr {1e9 * ([mean_arrival $registers slow] - [mean_arrival $pins slow])}]
}

proc trim_leaves {tag} {
  set masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  foreach leaf [[ord::get_db_block] getInsts] {
    if {![string match macro_clock_leaf_* [$leaf getName]]} {
      continue
    }
    set best [[$leaf getMaster] getName]
    set best_error [expr {abs([leaf_lead $leaf] - 1.0)}]
    foreach master $masters {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([leaf_lead $leaf] - 1.0)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "macro clock: %s is %s, lead %.3f ns (%s)" [$leaf getName] $best [leaf_lead $leaf] $tag]
  }
}

set delay_location [list [$pin_box xMin] [expr {[$pin_box yMin] - 60 * $dbu}]]
trim_lead tree $port_net $trunk $delay_location
trim_leaves tree

# ---- Repair ----------------------------------------------------------------

source $::env(FLOW_LIB)/rebuffer_chains.tcl

detailed_placement
estimate_parasitics -placement
repair_timing_helper
remove_rebuffer_chains repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair resizes registers and so moves their clock arrival. A lead that has
# left 0.98 to 1.02 ns is trimmed once more and hold is repaired again.
set lead [macro_lead]
if {abs($lead - 1.0) > $::lead_tolerance} {
  trim_lead repair $port_net $trunk $delay_location
  trim_leaves repair
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  remove_rebuffer_chains "second repair"
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

set lead [macro_lead]
puts [format "macro clock: final lead %.3f ns at the slow corner" $lead]
report_worst_slack -max
report_worst_slack -min
if {$lead < 0.9 || $lead > 1.1} {
  error [format "macro clock: lead %.3f ns lies outside 0.9 to 1.1 ns" $lead]
}
