# ============================================================================
# flat_design.tcl : checks on a linked netlist and its parasitics
# ============================================================================

# A pad bond: every pin on the net is the pad pin of a pad or bond pad cell.
proc bond_net {net} {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    return 0
  }
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name ne "pad" || !([string match {sg13g2_IOPad*} $cell] || [string match {bondpad_*} $cell])} {
      return 0
    }
  }
  return 1
}

# Drivers without parasitics, as a dict of open_outputs, bonds and
# unexplained, or of error when the report does not read. Two kinds of
# driver carry no parasitics by design: an output that drives no input or
# port (the clock tree's dummy loads, and the ties of the SPI port's
# reset_seen scan cell, whose SCE and SCD the scan flow takes over), and the
# bond between a pad cell and its port, which has no routed wire.
proc unannotated_drivers {report} {
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  set section ""
  set missing {}
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section part
    } elseif {[string trim $line] ne ""} {
      if {$section eq ""} {
        return [dict create error "unparsed line in $report: $line"]
      }
      lappend missing [string trim $line]
    }
  }
  if {$section ne "part"} {
    return [dict create error "no parasitic annotation summary in $report"]
  }

  set open_outputs 0
  set bonds 0
  set unexplained {}
  foreach name $missing {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}
          || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
              && [get_ports -quiet -of_objects $net] eq "")} {
        incr open_outputs
        continue
      }
      if {[lindex [split $name /] end] eq "pad" && [bond_net $net]} {
        incr bonds
        continue
      }
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      if {$net ne "" && [bond_net $net]} {
        incr bonds
        continue
      }
    }
    lappend unexplained $name
  }
  return [dict create open_outputs $open_outputs bonds $bonds unexplained $unexplained]
}

# Leaf cells with no Liberty view, by master. Only the pad ring's corner,
# filler and bond pad cells, which carry no signal, may lack one, so that a
# partition whose netlist is missing never links as an empty black box.
proc cells_without_liberty {} {
  set masters {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} $master]} {
      dict incr masters $master
    }
  }
  return $masters
}
