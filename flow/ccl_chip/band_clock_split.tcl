# ============================================================================
# band_clock_split.tcl : band clock pins off the register tree
# ============================================================================

# Each band's own tree adds its insertion delay behind the clk pin, so the
# bands are taken off CLK before the tree is built and fed from its root on a
# trunk of their own afterwards (band_clock.tcl).
set block [ord::get_db_block]
set band_clock [odb::dbNet_create $block clk_band]
$band_clock setSigType CLOCK

foreach band {u_defect u_object u_severe} {
  set iterm [[$block findInst $band] findITerm clk]
  $iterm disconnect
  $iterm connect $band_clock
}
puts "band clock: [llength [$band_clock getITerms]] band clock pins held off the tree"
