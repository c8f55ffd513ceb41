# ============================================================================
# macro_diodes.tcl : antenna diodes at shared SRAM input pins
# ============================================================================

# Node tables 0 and 2 face each other across the band and share their address
# and enable registers, so each such net runs about 285 um on Metal4 between
# the two pin edges. The SRAM input gates are small, and the kit's antenna
# deck, with a diode counted only from the layer that joins it, read ratios up
# to 244 (object_labeler) and 269 (defect_labeler) on flow-13, against 200.
# Every SRAM input pin whose net also reaches another SRAM gets a diode just
# outside the macro's keep-out, in front of the pin, before global routing.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set away   [expr {round(($::env(BAND_MACRO_HALO) + 1.0) * $dbu)}]
set added  0

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  set macros {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      lappend pins $iterm
      lappend macros [$inst getName]
    }
  }
  if {[llength [lsort -unique $macros]] < 2} {
    continue
  }

  # One diode for each macro on the net, in front of its first pin
  set served {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[$inst getName] in $served} {
      continue
    }
    lappend served [$inst getName]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode getWidth] / 2}]
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
      set y [expr {[$box yMin] - $away - [$diode getHeight]}]
    } else {
      set y [expr {[$box yMax] + $away}]
    }
    set cell [odb::dbInst_create $block $diode "macro_diode_$added"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr added
  }
}
puts "macro diodes: $added diodes at shared SRAM input pins"

detailed_placement
global_connect
check_placement -verbose
