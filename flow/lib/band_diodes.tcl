# ============================================================================
# band_diodes.tcl : antenna diodes at a band's ports and SRAM inputs
# ============================================================================

# A band is hardened on its own, and the top sees only its abstract, which
# carries no antenna values. The top's wire that reaches a band pin therefore
# meets gates that the top's antenna repair cannot see, and a band output
# pin meets top gates through metal that may join the band's driver only on
# a higher layer. The kit's deck, with a diode counted only from the layer
# that joins it, read ratios up to 281 at the top's band pins (limit 200).
# Each band therefore protects its own ports:
#
#   - every port, input or output, gets a diode just inside its pin, where
#     a row lies within 10 um of it;
#   - every gate that an input port drives gets a diode beside it.
#
# An SRAM input pin brings its own wire inside the macro (up to 41% of the
# limit by the kit's deck), so every SRAM input whose net has another pin
# more than 40 um from it (Manhattan) gets a diode in front of it, just
# outside the macro's keep-out. The rest of the limit, 59% of 200 over the
# pin's gate area of 0.2 um2, is 23.7 um2 of metal, 118 um of Metal2 at its
# least width, which a net of pins within 40 um of each other does not reach.
# Nets driven by a tie cell are left out, since the tie cell sits beside its
# pin and its drain protects the gate.
#
# The script runs before global routing, after the clock tree and its repair,
# so that no later buffering splits a net between a diode and its gate.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set width  [$diode getWidth]
set height [$diode getHeight]
set away   [expr {round(($::env(BAND_MACRO_HALO) + 1.0) * $dbu)}]
set inside [expr {round(0.5 * $dbu)}]
set reach  [expr {round(40.0 * $dbu)}]
set die    [$block getDieArea]

# The flow sources this script inside a procedure, so the state that the
# procedures below share lives in the global namespace.
set ::band_diode_block  $block
set ::band_diode_master $diode
set ::band_diode_serial 0
array set ::band_diode_count {port 0 load 0 sram 0}

proc add_diode {net x y kind} {
  set cell [odb::dbInst_create $::band_diode_block $::band_diode_master "band_diode_$::band_diode_serial"]
  incr ::band_diode_serial
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr ::band_diode_count($kind)
}

proc is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Distance from a point to the nearest row. A pin in a gap between two
# macros, where the rows are cut, gets no diode of its own, since the nearest
# legal site lies up to 160 um away beyond the macros; the diodes beside the
# gates that it drives stand for it.
set row_reach [expr {round(10.0 * $dbu)}]
set ::band_diode_rows {}
foreach row [$block getRows] {
  lappend ::band_diode_rows [$row getBBox]
}
proc row_distance {x y} {
  set best 1e18
  foreach box $::band_diode_rows {
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    set best [expr {min($best, $dx + $dy)}]
  }
  return $best
}
set skipped {}

# ---- Ports -------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set io [$bterm getIoType]
  if {$io ni {INPUT OUTPUT}} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  if {[$pin xMin] <= [$die xMin]} {
    set x [expr {[$pin xMax] + $inside}]
  } elseif {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$pin xMin] - $inside - $width}]
  } elseif {[$pin yMin] <= [$die yMin]} {
    set y [expr {[$pin yMax] + $inside}]
  } else {
    set y [expr {[$pin yMin] - $inside - $height}]
  }
  if {[row_distance $x $y] <= $row_reach} {
    add_diode $net $x $y port
  } else {
    lappend skipped [$bterm getName]
  }

  if {$io ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set box [$inst getBBox]
    add_diode $net [$box xMax] [$box yMin] load
  }
}

# ---- SRAM inputs -------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [is_tie $net]} {
      continue
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [$other getInst] eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
      set oy [expr {([$obox yMin] + [$obox yMax]) / 2}]
      if {abs($ox - $px) + abs($oy - $py) > $reach} {
        set far 1
        break
      }
    }
    foreach other [$net getBTerms] {
      set far 1
    }
    if {!$far} {
      continue
    }
    set x [expr {$px - $width / 2}]
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
      set y [expr {[$box yMin] - $away - $height}]
    } else {
      set y [expr {[$box yMax] + $away}]
    }
    add_diode $net $x $y sram
  }
}

puts "band diodes: $::band_diode_count(port) at ports, $::band_diode_count(load) beside the gates\
      of input ports, $::band_diode_count(sram) at SRAM inputs"
puts "band diodes: [llength $skipped] ports without a row within 10 um: [lsort -dictionary $skipped]"

detailed_placement
global_connect
check_placement -verbose
