# ============================================================================
# floorplan.tcl : partition bands, strips and unit regions
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc to_microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc to_dbu {microns} {
  return [expr {round([ord::microns_to_dbu $microns])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set core_left   [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
set core_right  [to_microns [$core xMax]]
set core_top    [to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Partition bands
# ----------------------------------------------------------------------------
# The bands are stacked north to south in the order below, so that the object
# band lies between the two levels that fold into it. They start after the
# west strip and are centred vertically, with equal channels between them.
set west_strip 240.0
set channel    40.0
set bands      {u_defect u_object u_severe}

set stack_height [expr {([llength $bands] - 1) * $channel}]
set band_width   0.0
foreach name $bands {
  set master [[$block findInst $name] getMaster]
  set stack_height [expr {$stack_height + [to_microns [$master getHeight]]}]
  set band_width   [expr {max($band_width, [to_microns [$master getWidth]])}]
}

set band_left    [snap [expr {$core_left + $west_strip}] 0.48]
set stack_top    [expr {($core_bottom + $core_top + $stack_height) / 2.0}]

# Each band's bottom lies on a row edge of the core, two rows at a time, so
# that the band's first row (R0) takes the place of a core row of the same
# orientation and the rows next to it abut it supply to supply. Bands a
# fraction of a row off the grid left a gap of 2.1 um between wells (NW.b1,
# top-34 and top-35).
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_step  [expr {2 * $row_height}]

set band_top $stack_top
set heights {}
foreach name $bands {
  set height [to_microns [[[$block findInst $name] getMaster] getHeight]]
  lappend heights $height
  set bottom [expr {$core_bottom + [snap [expr {$band_top - $height - $core_bottom}] $band_step]}]
  place_macro -macro_name $name -location [list $band_left $bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
  set band_top [expr {$bottom - $channel}]
}

set band_right [expr {$band_left + $band_width}]
set east_strip [expr {$core_right - $band_right}]
puts "Bands: [llength $bands] of $band_width um wide and $heights um high from x = $band_left,\
  west strip $west_strip um, east strip $east_strip um, channels $channel um"

# ----------------------------------------------------------------------------
# Band edges
# ----------------------------------------------------------------------------
# A 10 um hard blockage along each band keeps cells off the partition pins on
# its west and east edges and leaves room for the wires that leave them.
set band_keepout 10.0
foreach name $bands {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [to_dbu $band_keepout]}] [expr {[$box yMin] - [to_dbu 2.0]}] \
    [expr {[$box xMax] + [to_dbu $band_keepout]}] [expr {[$box yMax] + [to_dbu 2.0]}]
}

# ----------------------------------------------------------------------------
# Band interiors
# ----------------------------------------------------------------------------
# The bands' views give their own wiring as merged shapes with gaps between
# them. Top nets must not pass through those gaps, whose coupling the top's
# extraction cannot see, so each band is covered on every signal layer but for
# a 2 um margin along its edges, where its pins are reached.
set band_margin 2.0
set tech [$block getTech]
foreach name $bands {
  set box [[$block findInst $name] getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + [to_dbu $band_margin]}] [expr {[$box yMin] + [to_dbu $band_margin]}] \
      [expr {[$box xMax] - [to_dbu $band_margin]}] [expr {[$box yMax] - [to_dbu $band_margin]}]
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Global placement would fill the channels between the bands with strip
# logic, whose nets then cross the bands, which have no routing capacity
# below TopMetal1. A soft blockage over each channel keeps the global placer
# out and still lets the clock trunk, lockup latches and repair buffers in.
set channels 0
for {set index 0} {$index < [llength $bands] - 1} {incr index} {
  set upper [[$block findInst [lindex $bands $index]] getBBox]
  set lower [[$block findInst [lindex $bands [expr {$index + 1}]]] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  $blockage setSoft
  incr channels
}
puts "Channels: $channels held free of global placement"

# ----------------------------------------------------------------------------
# Flow macro placer
# ----------------------------------------------------------------------------
# The flow runs its macro placer after this script. It counts the pad ring as
# movable cells and rejects the floorplan (MPL-0065), so it is replaced by a
# no-op here, since every band is already placed and locked.
proc rtl_macro_placer {args} {
  puts "Bands are placed by the floorplan script, macro placer not run"
}
