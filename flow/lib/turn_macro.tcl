# ============================================================================
# turn_macro.tcl : a copy of a placed band with one macro turned
# ============================================================================

read_db $::env(SOURCE_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] eq "MX"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    puts "turned [$inst getName] from MX to MY"
    break
  }
}
write_db $::env(TARGET_DB)
