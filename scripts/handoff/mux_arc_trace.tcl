# ============================================================================
# mux_arc_trace.tcl : paths that the test clock mux arcs carry in func
# ============================================================================
# Run as: sta -no_init -exit scripts/handoff/mux_arc_trace.tcl from the
# repository root, with TRACE_NETLIST, TRACE_LIBERTY, TRACE_SPEF and
# TRACE_OUT. It reads flow/ccl_chip/func.sdc on the top, takes out the
# disabled A1 to X arcs of the two test clock muxes, and writes each
# endpoint whose worst slack then moves, with the worst path that moved it.

proc stop {reason} {
  puts "FAIL mux_arc_trace: $reason"
  exit 1
}

foreach name {TRACE_NETLIST TRACE_LIBERTY TRACE_SPEF TRACE_OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(TRACE_LIBERTY) $::env(TRACE_NETLIST) $::env(TRACE_SPEF)] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}
foreach liberty $::env(TRACE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(TRACE_NETLIST)
link_design ccl_chip
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
source flow/ccl_chip/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set muxes {u_pclk_mux.u_mux u_sck_mux.u_mux}
set handle [open $::env(TRACE_OUT) w]

# ---- Select pins -------------------------------------------------------------

# The select of each mux is TEST_MODE, held at 0 by the case analysis.
foreach mux $muxes {
  set select [get_pins $mux/S]
  set value [sta::pin_sim_logic_value $select]
  puts $handle "select $mux/S logic value $value"
  if {$value ne "0"} {
    stop "$mux/S is $value in func, not 0"
  }
}

# ---- Endpoint slacks with and without the arcs ---------------------------------

# The timer gives slack in seconds; it is kept in ps.
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      dict set slacks [list $side [get_full_name [$end pin]]] [expr {[$end slack] * 1e12}]
    }
  }
  return $slacks
}

set with_cut [endpoint_slacks]
unset_disable_timing -from A1 -to X [get_cells $muxes]
report_disabled_edges
set without_cut [endpoint_slacks]

# A side counts as changed when its slack moves by the exception table's
# 0.1 ps or more. Smaller moves come from the arc's slew at the mux output
# and are counted apart.
set minimum [expr {[info exists ::env(TRACE_MIN_PS)] ? $::env(TRACE_MIN_PS) : 0.1}]
set changed {}
set nudged 0
set largest_nudge 0.0
dict for {key slack} $without_cut {
  if {![dict exists $with_cut $key]} {
    lappend changed $key
    continue
  }
  set move [expr {abs($slack - [dict get $with_cut $key])}]
  if {$move >= $minimum && $move > 0} {
    lappend changed $key
  } elseif {$move > 0} {
    incr nudged
    set largest_nudge [expr {max($largest_nudge, $move)}]
  }
}
dict for {key slack} $with_cut {
  if {![dict exists $without_cut $key]} {
    lappend changed $key
  }
}
puts $handle "changed [llength [lsort -unique [lmap key $changed {lindex $key 1}]]] endpoints,\
  [llength $changed] endpoint sides by $minimum ps or more"
puts $handle [format "moved by less than %s ps: %d endpoint sides, at most %.3f ps" $minimum $nudged $largest_nudge]

# ---- The path behind each change ---------------------------------------------------

# Each moved endpoint must have its new worst path, data or clock, through
# A1 of a mux, the arc that TEST_MODE = 0 blocks in the cell.
set through_a1 0
set report $::env(TRACE_OUT).path
foreach key [lsort $changed] {
  lassign $key side pin
  set before [expr {[dict exists $with_cut $key] ? [format %.3f [dict get $with_cut $key]] : "-"}]
  set after  [expr {[dict exists $without_cut $key] ? [format %.3f [dict get $without_cut $key]] : "-"}]
  report_checks -path_delay $side -to [get_pins $pin] -format full_clock_expanded > $report
  set text [read [set file [open $report]]]
  close $file
  set via "-"
  foreach mux $muxes {
    if {[string first "$mux/A1 " $text] >= 0} {
      set via $mux/A1
    }
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Startpoint: \S+\s+\([^)]*clocked by (\S+?)\)} $text -> launch
  regexp {Endpoint: \S+\s+\([^)]*clocked by (\S+?)\)} $text -> capture
  foreach name {start launch capture} {
    if {![info exists $name]} {
      set $name "-"
    }
  }
  if {$via ne "-"} {
    incr through_a1
  }
  puts $handle [join [list $side $pin $before $after $start $launch $capture $via] \t]
  unset -nocomplain start launch capture
}
close $handle

if {$through_a1 != [llength $changed]} {
  stop "[expr {[llength $changed] - $through_a1}] of [llength $changed] moved endpoint sides have no path through A1, see $::env(TRACE_OUT)"
}
puts [format "PASS mux_arc_trace: %d endpoint sides moved by %s ps or more, each on a path through a mux's A1 pin; %d moved by less, at most %.3f ps; see %s" \
  [llength $changed] $minimum $nudged $largest_nudge $::env(TRACE_OUT)]
