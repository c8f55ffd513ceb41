# ============================================================================
# clock_lead.tcl : SRAM clock lead over the register leaves
# ============================================================================
# Run as: sta -no_init -exit scripts/targets/clock_lead.tcl with LEAD_TOP,
# LEAD_NETLISTS, LEAD_SPEF (FILE for the top, INSTANCE=FILE for a partition),
# LEAD_SDC, LEAD_LIBERTY (slow corner files), LEAD_CLOCK, LEAD_RANGE_NS
# (least and most lead) and LEAD_WORK.

lassign $::env(LEAD_RANGE_NS) least most
set clock_name $::env(LEAD_CLOCK)

set inputs [concat $::env(LEAD_LIBERTY) $::env(LEAD_NETLISTS) $::env(LEAD_SDC)]
foreach entry $::env(LEAD_SPEF) {
  lappend inputs [lindex [split $entry =] end]
}
foreach path $inputs {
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
if {[catch {link_design $::env(LEAD_TOP)} message]} {
  puts "FAIL clock_lead: link_design: $message"
  exit 1
}
source [file join [file dirname [info script]] .. lib flat_design.tcl]
set unknown [cells_without_liberty]
if {[dict size $unknown] > 0} {
  puts "FAIL clock_lead: cells without a timing view: $unknown"
  exit 1
}

set top_spef 0
foreach entry $::env(LEAD_SPEF) {
  lassign [split $entry =] instance file
  if {$file eq ""} {
    read_spef $instance
    incr top_spef
  } elseif {[get_cells -quiet $instance] eq ""} {
    puts "FAIL clock_lead: no instance $instance for $file"
    exit 1
  } else {
    read_spef -path $instance $file
  }
}
if {$top_spef != 1} {
  puts "FAIL clock_lead: $top_spef parasitics files for the top, one expected"
  exit 1
}
file mkdir $::env(LEAD_WORK)
set annotation [unannotated_drivers $::env(LEAD_WORK)/annotation.txt]
if {[dict exists $annotation error]} {
  puts "FAIL clock_lead: [dict get $annotation error]"
  exit 1
}
set unexplained [dict get $annotation unexplained]
if {[llength $unexplained] > 0} {
  puts "FAIL clock_lead: [llength $unexplained] drivers without parasitics, such as [lrange $unexplained 0 4]"
  exit 1
}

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

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  puts "FAIL clock_lead: no clock $clock_name in $::env(LEAD_SDC)"
  exit 1
}
set total 0.0
set count 0
set level_times [dict create]
set earliest ""
set latest ""
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set time [latency $pin]
  if {$time eq ""} {
    continue
  }
  set total [expr {$total + $time}]
  incr count
  set level top
  set instance [get_cells -quiet [lindex [split [get_full_name $pin] /] 0]]
  if {$instance ne "" && [get_property $instance is_hierarchical]} {
    set level [get_full_name $instance]
  }
  dict lappend level_times $level $time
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
set level_means [dict create]
dict for {level times} $level_times {
  dict set level_means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {[dict size $level_times] > 1} {
    puts [format "clock_lead: %-10s %6d register leaves, mean latency %.3f ns" $level [llength $times] \
            [dict get $level_means $level]]
  }
}

# The measure is also written as tables in LEAD_WORK, for the top's ECO,
# which trims each band's clock from them: levels.tsv (level, register
# leaves, mean latency) and macro_pins.tsv (pin, level, latency).
set table [open $::env(LEAD_WORK)/levels.tsv w]
puts $table "level\tregisters\tmean_ns"
dict for {level times} $level_times {
  puts $table [format "%s\t%d\t%.4f" $level [llength $times] [dict get $level_means $level]]
}
close $table
set pin_table [open $::env(LEAD_WORK)/macro_pins.tsv w]
puts $pin_table "pin\tlevel\tlatency_ns"

# ---- Macro clock pins ------------------------------------------------------------

set failed 0
set checked 0
set leads {}
# Across the hierarchy the lead over the macro's own level is shown beside
# the one that is judged, to tell the tree inside a band from the top's.
puts [format "%-60s %12s %9s %13s" pin latency_ns lead_ns level_lead_ns]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    set time [latency $pin]
    incr checked
    puts $pin_table [format "%s\t%s\t%s" [get_full_name $pin] [lindex [split [get_full_name $pin] /] 0] \
                       [expr {$time eq "" ? "-" : [format %.4f $time]}]]
    if {$time eq ""} {
      puts [format "%-60s %12s %9s %13s  no arrival of %s" [get_full_name $pin] - - - $clock_name]
      incr failed
      continue
    }
    set lead [expr {$mean - $time}]
    lappend leads $lead
    set mark [expr {$lead >= $least && $lead <= $most ? "" : "  out of range"}]
    if {$mark ne ""} {
      incr failed
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $level_means $level]} {
      set level top
    }
    set level_lead [expr {[dict get $level_means $level] - $time}]
    puts [format "%-60s %12.3f %9.3f %13.3f%s" [get_full_name $pin] $time $lead $level_lead $mark]
  }
}

close $pin_table

# ---- Verdict -------------------------------------------------------------------

if {[llength $leads] == 0} {
  puts "FAIL clock_lead: no SRAM clock pin carries $clock_name"
  exit 1
}
set detail [format "%d SRAM clock pins lead the register leaves by %.3f to %.3f ns, limits %.2f to %.2f ns" \
              $checked [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $least $most]
if {$failed == 0} {
  puts "PASS clock_lead: $detail"
} else {
  puts "FAIL clock_lead: $detail ($failed of $checked out of range or unclocked)"
  exit 1
}
