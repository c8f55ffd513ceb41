# ============================================================================
# band_pins.tcl : strip buffers for the bands' north edge inputs
# ============================================================================

# The global router only detours within a net's bounding box, so a net that
# joins pins in two channels, or in a channel and the north margin, crosses
# the band between them, which has no capacity below TopMetal1. Each band's
# north edge inputs (reset, test mode, scan enable) therefore get a buffer of
# their own in the strip nearer the net's driver, level with the channel, and
# reach the pin along the channel. clk has its own trunk and scan_in its
# lockup latch.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_4]

set buffered 0
foreach band {u_defect u_object u_severe} {
  set inst [$block findInst $band]
  set box  [$inst getBBox]
  foreach pin {rst_n test_mode scan_en} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "band pins: $band/$pin is not connected"
    }

    set driver_x [$core xMin]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_x [lindex [[$other getInst] getLocation] 0]
      }
    }
    if {$driver_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - 25 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 25 * $dbu}]
    }
    set y [expr {[$box yMax] + 10 * $dbu}]

    set name   "band_pin_buffer_${band}_$pin"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
puts "band pins: $buffered north edge inputs buffered from the strips"
