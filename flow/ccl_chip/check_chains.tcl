# ============================================================================
# check_chains.tcl : chip scan chains against the scan plan
# ============================================================================
# Run as: openroad -no_init -exit flow/ccl_chip/check_chains.tcl with CHECK_DB
# set to the placed top and CHECK_BANDS to "INSTANCE=DATABASE ..." for each
# band, from which each band segment's length is traced.

set chains    4
set limit_pct 2.0
set passed    0
set failed    0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
}

# ----------------------------------------------------------------------------
# Net walking
# ----------------------------------------------------------------------------
# Loads of a net seen through the buffers that repair may have added.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Ports of a net seen through buffers.
proc ports_of {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend ports {*}[ports_of $output]
      }
    }
  }
  return $ports
}

# Driver of a net seen back through buffers: an instance terminal, or NULL
# for a port.
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# The clock tree of a register: its clock pin's net traced back through
# clock gates, buffers and inverters, with the count of inverters.
proc clock_tree {inst} {
  set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
  set net [[$inst findITerm $pin] getNet]
  set inversions [expr {$pin eq "GATE_N"}]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      if {[string match sg13g2_inv* $master]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list [net_name $net] [expr {$inversions % 2}]]
}

# A synchronizer's first stage takes its data from a register on another
# clock tree.
proc first_stage {inst} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[lindex [clock_tree [$driver getInst]] 0] ne [lindex [clock_tree $inst] 0]}]
}

proc is_latch {inst} {
  return [string match sg13g2_dl* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Band segments
# ----------------------------------------------------------------------------
# Each band segment is traced in the band's own database from scan_in[k] to
# scan_out[k], counting scan flip-flops.
set band_lengths [dict create]
if {![info exists ::env(CHECK_BANDS)] || [llength $::env(CHECK_BANDS)] == 0} {
  puts "FAIL bands: CHECK_BANDS names no band database"
  exit 1
}
foreach entry $::env(CHECK_BANDS) {
  lassign [split $entry =] band path
  if {![file exists $path]} {
    puts "FAIL bands: database $path of $band is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
      if {[lsearch -exact [ports_of $net] "scan_out\[$chain\]"] >= 0} {
        set ended 1
        break
      }
      set next "NULL"
      foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [[[$iterm getInst] findITerm Q] getNet]
          incr length
        }
      }
      set net $next
    }
    if {!$ended} {
      puts "FAIL bands: segment $chain of $band does not reach scan_out\[$chain\] ($length flip-flops traced)"
      exit 1
    }
    dict set band_lengths $band $chain $length
  }
  puts "band $band: segments [lmap chain {0 1 2 3} {dict get $band_lengths $band $chain}]"
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Chip chains
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[$block findInst "u_pad_scan_in$chain"] findITerm p2c] getNet]
  set length 0
  set path {}
  set faults {}
  set previous ""
  set ended 0
  while {$net ne "NULL" && [llength $path] <= $scan_flops + 100} {
    set next "NULL"
    set found {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_latch $inst])
          || ([[$inst getMaster] getType] eq "BLOCK" && $pin eq "scan_in\[$chain\]")
          || [string match scan_out_gate_* [$inst getName]]
          || [$inst getName] eq "u_pad_scan_out$chain"} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      lappend faults "[llength $found] chain loads on [net_name $net]"
      break
    }
    set iterm [lindex $found 0]
    set inst  [$iterm getInst]
    set name  [$inst getName]

    if {$name eq "u_pad_scan_out$chain"} {
      set ended 1
      break
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      if {$previous eq "" || ![is_latch $previous]} {
        lappend faults "no lockup latch ahead of $name"
      }
      incr length [dict get $band_lengths $name $chain]
      lappend path $name
      set previous $inst
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {[is_latch $inst]} {
      if {$previous ne "" && [[$previous getMaster] getType] ne "BLOCK" && [first_stage $previous]} {
        lappend faults "synchronizer first stage [$previous getName] ahead of a lockup latch"
      }
      lappend path latch
      set previous $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[string match scan_out_gate_* $name]} {
      if {$previous ne "" && [[$previous getMaster] getType] ne "BLOCK" && [first_stage $previous]} {
        lappend faults "chain ends on synchronizer first stage [$previous getName]"
      }
      set previous $inst
      set net [[$inst findITerm X] getNet]
      continue
    }

    # Scan flip-flop: a falling edge only at the head, a lockup latch
    # wherever the tree changes.
    lassign [clock_tree $inst] tree falling
    if {$falling && $length > 0} {
      lappend faults "falling-edge $name is not at the head"
    }
    if {$previous ne "" && [$previous findITerm SCD] ne "NULL"} {
      lassign [clock_tree $previous] previous_tree previous_falling
      if {!$previous_falling && $previous_tree ne $tree} {
        lappend faults "tree changes from $previous_tree to $tree at $name without a lockup latch"
      }
    }
    incr length
    incr on_chains
    lappend path $name
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    lappend faults "does not reach SCAN_OUT\[$chain\]"
  }
  set latches [llength [lsearch -all -exact $path latch]]
  verdict "chain $chain" [expr {[llength $faults] == 0}] \
    "$length stages, $latches lockup latches[expr {[llength $faults] ? ", [join [lrange $faults 0 4] {; }]" : ""}]"
  lappend lengths $length
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $longest}]
verdict "chain balance" [expr {$spread <= $limit_pct}] \
  [format "lengths {%s}, spread %.2f%% of the longest, limit %.1f%%" $lengths $spread $limit_pct]
verdict "top flip-flops on chains" [expr {$on_chains == $scan_flops}] \
  "$on_chains of $scan_flops scan flip-flops of the top"

puts "chain check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
