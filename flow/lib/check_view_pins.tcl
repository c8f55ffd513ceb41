# ============================================================================
# check_view_pins.tcl : router pin access on a partition's LEF view
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHECK_LEF)

# ---- Test block ------------------------------------------------------------

# One instance of the view in an empty block, every signal pin on a net of
# its own, is enough for the detailed router's pin access analysis.
set db     [ord::get_db]
set master [$db findMaster $::env(CHECK_MASTER)]
set chip   [odb::dbChip_create $db [$db getTech]]
set block  [odb::dbBlock_create $chip view_pins]
$block setDefUnits 1000

# The view sits on the track grid (0.48 x 0.42 um) as the top places it.
set margin_x 48000
set margin_y 50400
$block setDieArea [odb::new_Rect 0 0 \
  [expr {[$master getWidth] + 2 * $margin_x}] [expr {[$master getHeight] + 2 * $margin_y}]]

set inst [odb::dbInst_create $block $master u_view]
$inst setLocation $margin_x $margin_y
$inst setPlacementStatus FIRM

set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [odb::dbNet_create $block pin_$pins]
  [$inst findITerm [$mterm getName]] connect $net
  incr pins
}

# ---- Pin access ------------------------------------------------------------

source $::env(MAKE_TRACKS)
if {[catch {pin_access} message]} {
  puts "FAIL view pins: $::env(CHECK_MASTER) $message"
  exit 1
}
puts "PASS view pins: every one of $pins signal pins of $::env(CHECK_MASTER) has an access point"
