# ============================================================================
# clock_sinks.tcl : flip-flops below a clock net and their mean arrival
# ============================================================================

proc clock_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Clock pins of the flip-flops below a net, through buffers only.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc clock_mean {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $sinks])}]
}
