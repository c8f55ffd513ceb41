# ============================================================================
# clock_lead.tcl : SRAM clock lead over the register leaves
# ============================================================================
# Run as: sta -no_init -exit scripts/targets/clock_lead.tcl with LEAD_TOP,
# LEAD_NETLISTS, LEAD_SPEF, LEAD_SDC, LEAD_LIBERTY (slow corner files),
# LEAD_CLOCK and LEAD_RANGE_NS (least and most lead).

lassign $::env(LEAD_RANGE_NS) least most
set clock_name $::env(LEAD_CLOCK)

foreach path [concat $::env(LEAD_LIBERTY) $::env(LEAD_NETLISTS) $::env(LEAD_SPEF) $::env(LEAD_SDC)] {
  if {![file exists $path]} {
    puts "FAIL clock_lead: $path is missing"
    exit 1
  }
}

# ---- Design --------------------------------------------------------------------

foreach liberty $::env(LEAD_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(LEAD_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEAD_TOP)
read_spef $::env(LEAD_SPEF)

# The SDC places its port budgets on the built tree.
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latency of the rising edge, midway between early and late, in ns
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {1e9 * ([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# ---- Register leaves -------------------------------------------------------------

set clock [get_clocks $clock_name]
if {$clock eq ""} {
  puts "FAIL clock_lead: no clock $clock_name in $::env(LEAD_SDC)"
  exit 1
}
set total 0.0
set count 0
set earliest ""
set latest ""
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set time [latency $pin]
  if {$time eq ""} {
    continue
  }
  set total [expr {$total + $time}]
  incr count
  set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
  set latest   [expr {$latest eq "" ? $time : max($latest, $time)}]
}
if {$count == 0} {
  puts "FAIL clock_lead: no register is clocked by $clock_name"
  exit 1
}
set mean [expr {$total / $count}]
puts [format "clock_lead: %d register leaves on %s, latency %.3f to %.3f ns, mean %.3f ns" \
        $count $clock_name $earliest $latest $mean]

# ---- Macro clock pins ------------------------------------------------------------

set failed 0
set checked 0
set leads {}
puts [format "%-52s %12s %9s" pin latency_ns lead_ns]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    set time [latency $pin]
    if {$time eq ""} {
      continue
    }
    set lead [expr {$mean - $time}]
    lappend leads $lead
    incr checked
    set mark [expr {$lead >= $least && $lead <= $most ? "" : "  out of range"}]
    if {$mark ne ""} {
      incr failed
    }
    puts [format "%-52s %12.3f %9.3f%s" [get_full_name $pin] $time $lead $mark]
  }
}

# ---- Verdict -------------------------------------------------------------------

if {$checked == 0} {
  puts "FAIL clock_lead: no SRAM clock pin carries $clock_name"
  exit 1
}
set detail [format "%d SRAM clock pins lead the register leaves by %.3f to %.3f ns, limits %.2f to %.2f ns" \
              $checked [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $least $most]
if {$failed == 0} {
  puts "PASS clock_lead: $detail"
} else {
  puts "FAIL clock_lead: $detail ($failed out of range)"
  exit 1
}
