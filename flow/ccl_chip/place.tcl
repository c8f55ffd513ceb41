# ============================================================================
# place.tcl : scan chains and unit placement against the strips
# ============================================================================

# The chains are stitched and the band inputs buffered once every cell has
# its global placement. The detailed placer then legalizes the new cells.
source $::env(CHIP_SCAN_STITCH_TCL)
source $::env(CHIP_BAND_PINS_TCL)

# The units are not held in regions. The global placer charges every fixed
# band to every region and diverges, and the detailed placer keeps all other
# cells out of a region. The bands block the middle of the core, so the pads
# alone pull each unit to its side. This report shows how far that holds.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Strip outlines
# ----------------------------------------------------------------------------
set keepout    [ord::microns_to_dbu 10.0]
set corner     [ord::microns_to_dbu 400.0]
set band_left  [$core xMax]
set band_right [$core xMin]
foreach name {u_defect u_object u_severe} {
  set band [$block findInst $name]
  if {$band eq "NULL"} {
    error "band $name is not in the design"
  }
  set box [$band getBBox]
  set band_left  [expr {min($band_left,  [$box xMin])}]
  set band_right [expr {max($band_right, [$box xMax])}]
}

set west_right  [expr {$band_left - $keepout}]
set east_left   [expr {$band_right + $keepout}]
set corner_foot [expr {[$core yMax] - $corner}]

set strips [dict create \
  u_pixel_input     [list [$core xMin] [$core yMin] $west_right   [$core yMax]] \
  u_run_coder       [list [$core xMin] [$core yMin] $west_right   [$core yMax]] \
  u_run_dispatch    [list [$core xMin] [$core yMin] $west_right   [$core yMax]] \
  u_tree_manager    [list $east_left   [$core yMin] [$core xMax] [$core yMax]] \
  u_rule_evaluator  [list $east_left   [$core yMin] [$core xMax] [$core yMax]] \
  u_event_output    [list $east_left   [$core yMin] [$core xMax] [$core yMax]] \
  u_bist_controller [list $east_left   [$core yMin] [$core xMax] [$core yMax]] \
  u_spi_port        [list $east_left   $corner_foot [$core xMax] [$core yMax]] \
  u_register_file   [list $east_left   $corner_foot [$core xMax] [$core yMax]]]

# ----------------------------------------------------------------------------
# Cells in their strips
# ----------------------------------------------------------------------------
set cells  [dict create]
set inside [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $strips $unit]} continue
  lassign [dict get $strips $unit] left bottom right top
  lassign [$inst getLocation] x y
  dict incr cells $unit
  if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
    dict incr inside $unit
  }
}

puts "Unit placement against the planned strips"
dict for {unit strip} $strips {
  if {![dict exists $cells $unit]} {
    error "unit $unit has no cell in the placed design"
  }
  set total [dict get $cells $unit]
  set held  [expr {[dict exists $inside $unit] ? [dict get $inside $unit] : 0}]
  puts [format "  %-18s %6d cells %6.1f%% in strip" $unit $total [expr {100.0 * $held / $total}]]
}
