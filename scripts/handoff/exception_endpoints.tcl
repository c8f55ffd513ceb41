# ============================================================================
# exception_endpoints.tcl : endpoints that each timing exception touches
# ============================================================================
# Run as: sta -no_init -exit scripts/handoff/exception_endpoints.tcl from the
# repository root, with EXCEPTION_TOP, EXCEPTION_MODE, EXCEPTION_SDC,
# EXCEPTION_NETLIST, EXCEPTION_LIBERTY, EXCEPTION_SPEF and EXCEPTION_OUT.

set mode $::env(EXCEPTION_MODE)

proc stop {reason} {
  puts "FAIL exception_endpoints $::mode: $reason"
  exit 1
}

# ---- Design --------------------------------------------------------------------

foreach path [concat $::env(EXCEPTION_LIBERTY) $::env(EXCEPTION_NETLIST) $::env(EXCEPTION_SPEF) \
                $::env(EXCEPTION_SDC)] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}
foreach liberty $::env(EXCEPTION_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(EXCEPTION_NETLIST)
if {[catch {link_design $::env(EXCEPTION_TOP)} message]} {
  stop "link_design: $message"
}
source [file join [file dirname [info script]] .. lib flat_design.tcl]
set unknown [cells_without_liberty]
if {[dict size $unknown] > 0} {
  stop "cells without a timing view: $unknown"
}

read_spef $::env(EXCEPTION_SPEF)
set annotation [unannotated_drivers $::env(EXCEPTION_OUT).annotation]
if {[dict exists $annotation error]} {
  stop [dict get $annotation error]
}

# A partition output that the top leaves unused drives a net with no load,
# which the extraction skips.
set unloaded 0
set unexplained {}
foreach name [dict get $annotation unexplained] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 1 \
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    lappend unexplained $name
  }
}
if {[llength $unexplained] > 0} {
  stop "[llength $unexplained] drivers without parasitics, such as [lrange $unexplained 0 4]"
}
puts "note: no parasitics on [dict get $annotation open_outputs] open outputs, [dict get $annotation bonds] pad bonds\
      and $unloaded partition outputs without a load"

# ---- Exceptions as written -------------------------------------------------------

# Every command that cuts, bounds, moves or holds paths, found line by line
# in the SDC and in the project's files that it sources.
set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
  set_case_analysis set_disable_timing set_clock_sense set_sense
  set_logic_zero set_logic_one set_logic_dc unset_path_exceptions
}

proc scan_sdc {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set number 0
  set text ""
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text [string trimright $line \\] " "
    if {[string index [string trimright $line] end] eq "\\"} {
      continue
    }
    set command [string trim $text]
    set text ""
    set word [lindex [split $command] 0]
    if {$word eq "source"} {
      set sourced [lindex $command 1]
      if {[file pathtype $sourced] eq "relative"} {
        lappend found {*}[scan_sdc $sourced]
      }
    } elseif {$word in $::exception_commands} {
      lappend found [list [file tail $path] $first $word $command]
    }
  }
  return $found
}
set exceptions [scan_sdc $::env(EXCEPTION_SDC)]

# ---- Constraints -----------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {source $::env(EXCEPTION_SDC)} message]} {
  stop "$::env(EXCEPTION_SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---- Helpers ---------------------------------------------------------------------

# The points and sides of a command, from its arguments as Tcl reads them
proc exception_points {command args} {
  set points {}
  set sides {}
  set objects {}
  set skip {-comment -name -group -from_pin -to_pin}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend points $word [lindex $args [incr at]]
    } elseif {$word in {-setup -hold}} {
      lappend sides $word
    } elseif {$word in $skip} {
      incr at
    } elseif {![string match -* $word]} {
      lappend objects $word
    }
  }
  switch $command {
    set_max_delay { set sides -setup }
    set_min_delay { set sides -hold }
  }
  return [dict create points $points sides $sides objects $objects]
}

proc evaluate {command text} {
  set rest [string range [string trim $text] [string length $command] end]
  return [uplevel #0 "exception_points $command $rest"]
}

# One exception taken out, to be put back by its own text
proc take_out {command parts} {
  switch $command {
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      unset_path_exceptions {*}[dict get $parts sides] {*}[dict get $parts points]
    }
    set_case_analysis {
      unset_case_analysis [lindex [dict get $parts objects] end]
    }
    set_disable_timing {
      unset_disable_timing {*}[dict get $parts points] [lindex [dict get $parts objects] end]
    }
    default {
      stop "no way to take out $command"
    }
  }
}

# The constraints in force, as the timer writes them back, less comments
proc written_constraints {} {
  set path $::env(EXCEPTION_OUT).sdc
  write_sdc -no_timestamp $path
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set kept {}
  foreach line [split $text \n] {
    if {[lindex [split $line] 0] in $::exception_commands} {
      lappend kept [regsub -all {\s+} $line " "]
    }
  }
  return [lsort $kept]
}

# The worst slack of every timed endpoint, by side, in ps
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set key [list $side [get_full_name [$end pin]]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
  return $slacks
}

# Endpoints whose worst slack on a side moved by 0.1 ps or more, appeared or
# went away
proc changed_endpoints {before after} {
  set changed [dict create]
  dict for {key slack} $before {
    if {![dict exists $after $key] || abs([dict get $after $key] - $slack) >= 0.1} {
      dict set changed $key 1
    }
  }
  dict for {key slack} $after {
    if {![dict exists $before $key]} {
      dict set changed $key 1
    }
  }
  return [dict keys $changed]
}

proc endpoint_count {keys side} {
  set pins [dict create]
  foreach key $keys {
    if {$side eq "any" || [lindex $key 0] eq $side} {
      dict set pins [lindex $key 1] 1
    }
  }
  return [dict size $pins]
}

# Endpoints with a path that the exception names, timed while it is out
proc matched_endpoints {parts} {
  set sides [dict get $parts sides]
  set delays {}
  if {![llength $sides] || "-setup" in $sides} {
    lappend delays max
  }
  if {![llength $sides] || "-hold" in $sides} {
    lappend delays min
  }
  set pins [dict create]
  foreach side $delays {
    foreach end [find_timing_paths -path_delay $side -unconstrained -group_path_count 100000000 \
                   -endpoint_path_count 1 {*}[dict get $parts points]] {
      dict set pins [get_full_name [$end pin]] 1
    }
  }
  return [dict size $pins]
}

# ---- Counts ----------------------------------------------------------------------

set baseline [endpoint_slacks]
set written  [written_constraints]
set timed    [endpoint_count [dict keys $baseline] max]
set handle [open $::env(EXCEPTION_OUT) w]
puts $handle [join {mode site command matched changed changed_setup changed_hold} \t]
puts "exception_endpoints $mode: $timed endpoints timed for setup, [llength $exceptions] exceptions"

foreach exception $exceptions {
  lassign $exception file line command text
  set site "$file:$line"
  set parts [evaluate $command $text]

  take_out $command $parts
  if {[written_constraints] eq $written} {
    stop "$site: taking out $command left the constraints as they were"
  }
  set slacks  [endpoint_slacks]
  set matched -
  if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    set matched [matched_endpoints $parts]
  }
  set changed [changed_endpoints $baseline $slacks]

  uplevel #0 $text
  if {[written_constraints] ne $written} {
    stop "$site: $command did not return as it was written"
  }

  set row [list $mode $site $command $matched [endpoint_count $changed any] \
             [endpoint_count $changed max] [endpoint_count $changed min]]
  puts $handle [join $row \t]
  puts [format "%-6s %-18s %-20s matched %5s changed %5s" $mode $site $command $matched \
          [endpoint_count $changed any]]
}

set restored [changed_endpoints $baseline [endpoint_slacks]]
if {[llength $restored] > 0} {
  stop "[llength $restored] endpoint sides time differently once every exception is back"
}
puts $handle [join [list $mode total timed - $timed - -] \t]
close $handle
puts "PASS exception_endpoints $mode: [llength $exceptions] exceptions counted, see $::env(EXCEPTION_OUT)"
