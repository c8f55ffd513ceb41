# ============================================================================
# resolve_sdc.tcl : delivered constraints that stand alone
# ============================================================================
# Run as: sta -no_init -exit scripts/handoff/resolve_sdc.tcl from the
# project's root, with SDC_LEVEL, SDC_SOURCE, SDC_NETLIST, SDC_CORNERS (a
# list of NAME LIBERTY_LIST SPEF), SDC_OUT and SDC_STEP (write or check).
#
# write: reads the committed SDC on the routed netlist and writes SDC_OUT
# with every project file it sources inlined and each port budget's mean
# clock arrival replaced by the reference pin that it chose. check: reads
# SDC_OUT alone in a fresh session and compares the worst setup and hold
# slack of every corner with those of the committed SDC (SDC_OUT.slack).

proc fail {reason} {
  puts "FAIL resolve_sdc $::env(SDC_OUT): $reason"
  exit 1
}

foreach name {SDC_LEVEL SDC_SOURCE SDC_NETLIST SDC_CORNERS SDC_OUT SDC_STEP} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set step $::env(SDC_STEP)
set out  $::env(SDC_OUT)

# ---- Design and corners ----------------------------------------------------

set corners {}
foreach {corner libraries spef} $::env(SDC_CORNERS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner libraries spef} $::env(SDC_CORNERS) {
  foreach library $libraries {
    if {![file exists $library]} {
      fail "no Liberty file $library"
    }
    read_liberty -corner $corner $library
  }
}
foreach path $::env(SDC_NETLIST) {
  if {![file exists $path]} {
    fail "no netlist $path"
  }
  read_verilog $path
}
link_design $::env(SDC_LEVEL)
foreach {corner libraries spef} $::env(SDC_CORNERS) {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# Analysis as sign-off sets it beside the constraints
proc analysis {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Worst setup and hold slack of each corner: of all paths, of the paths
# from the inputs and of the paths to the outputs, where port budgets count.
proc worst_slack {corner side args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner {*}$args]
  if {[llength $paths] == 0} {
    fail "no $side path at $corner $args"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.6f $worst]
}

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    foreach side {max min} {
      lappend slacks $corner $side [worst_slack $corner $side] \
        [worst_slack $corner $side -from [all_inputs]] [worst_slack $corner $side -to [all_outputs]]
    }
  }
  return $slacks
}

# ---- Check ------------------------------------------------------------------

if {$step eq "check"} {
  foreach path [list $out $out.slack] {
    if {![file exists $path]} {
      fail "no $path"
    }
  }
  set handle [open $out]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s} $text]} {
    fail "the delivered file still sources another file"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    fail "the delivered file still calls the port budget helper"
  }
  read_sdc $out
  analysis
  set handle [open $out.slack]
  set expected [string trim [read $handle]]
  close $handle
  set found [worst_slacks]
  if {$found ne $expected} {
    fail "worst slacks $found, the committed constraints give $expected"
  }
  puts "PASS resolve_sdc $out: worst slacks equal the committed constraints' ($found)"
  exit 0
}

# ---- Write ------------------------------------------------------------------

read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
analysis
set slacks [worst_slacks]

# Each at_mean_arrival call chose one register clock pin for its clock.
set references [dict create]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict set references $clock $label
  }
}

proc inline {path} {
  if {![file exists $path]} {
    fail "no constraints file $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[string match /* $sourced]} {
        lappend result "# $line (its procedures are resolved below)"
      } else {
        lappend result "# ---- $sourced, inlined" {*}[inline $sourced] "# ---- end of $sourced"
      }
      continue
    }
    while {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock]} {
      if {![dict exists $::references $clock]} {
        fail "$path calls at_mean_arrival $clock, but no reference pin was chosen"
      }
      set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $::references $clock]}\]\]"
      regsub {\[at_mean_arrival\s+\S+\]} $line [string map {& \\& \\ \\\\} $words] line
    }
    if {[regexp {mean_clock_arrival} $line]} {
      fail "$path calls mean_clock_arrival, which this script does not resolve"
    }
    lappend result $line
  }
  return $result
}

set lines [inline $::env(SDC_SOURCE)]
set handle [open $out w]
puts $handle "# Generated by scripts/handoff/resolve_sdc.tcl from $::env(SDC_SOURCE) on the routed"
puts $handle "# netlist of $::env(SDC_LEVEL). Port budgets count from the register clock pin nearest the"
puts $handle "# mean clock arrival at every corner, named below."
puts $handle [join $lines \n]
puts $handle ""
puts $handle "# The clocks are propagated through the routed tree."
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
set handle [open $out.slack w]
puts $handle $slacks
close $handle
puts "resolve_sdc: wrote $out, reference pins [dict values $references], worst slacks $slacks"
