# ============================================================================
# band_floorplan.tcl : macro rows, keep-outs and pins of a band
# ============================================================================

source $::env(FLOW_LIB)/band.tcl

set width      $::env(BAND_WIDTH)
set height     $::env(BAND_HEIGHT)
set halo       $::env(BAND_MACRO_HALO)
set west_gap   $::env(BAND_WEST_GAP)
set east_gap   $::env(BAND_EAST_GAP)
set mouth      $::env(BAND_MOUTH)

# ---- Macros ----------------------------------------------------------------

set run_buffer  [band::macros $::env(BAND_RUN_BUFFER)]
set node_tables [band::macros $::env(BAND_NODE_TABLE)]
if {[llength $run_buffer] != 1 || [llength $node_tables] != 3} {
  error "band: expected one run buffer and three node tables, found\
         [llength $run_buffer] and [llength $node_tables]"
}
lassign $node_tables upper_table lower_west_table lower_east_table

set buffer_master [$run_buffer getMaster]
set table_master  [$upper_table getMaster]
set buffer_height [expr {[$buffer_master getHeight] / double([[band::block] getDbUnitsPerMicron])}]
set table_width   [expr {[$table_master getWidth]  / double([[band::block] getDbUnitsPerMicron])}]
set table_height  [expr {[$table_master getHeight] / double([[band::block] getDbUnitsPerMicron])}]
set east_x        [expr {$width - $east_gap - $table_width}]

# Upper row unflipped with its pins facing down into the channel, lower row
# mirrored with its pins facing up, both flush with the band edges.
band::place_macro $run_buffer       $west_gap [expr {$height - $buffer_height}] R0
band::place_macro $upper_table      $east_x   [expr {$height - $table_height}]  R0
band::place_macro $lower_west_table $west_gap 0.0                               MX
band::place_macro $lower_east_table $east_x   0.0                               MX

lassign [band::macro_box $run_buffer]       buffer_x1 buffer_y1 buffer_x2 buffer_y2
lassign [band::macro_box $upper_table]      upper_x1 upper_y1 upper_x2 upper_y2
lassign [band::macro_box $lower_west_table] lower_x1 lower_y1 lower_x2 lower_y2
lassign [band::macro_box $lower_east_table] east_x1 east_y1 east_x2 east_y2

# ---- Keep-outs -------------------------------------------------------------

# The halo on the pin side keeps the pin field free for escapes, so the DOUT
# capture registers sit just below it.
band::row_keepouts [list $run_buffer $upper_table] $halo
band::row_keepouts [list $lower_west_table $lower_east_table] $halo

# Channel mouths stay open for the port wiring.
set channel_bottom [expr {$lower_y2 + $halo}]
band::blockage 0.0                        $channel_bottom $mouth  [expr {$buffer_y1 - $halo}] soft
band::blockage [expr {$width - $mouth}]   $channel_bottom $width  [expr {$upper_y1 - $halo}]  soft

# ---- Pins ------------------------------------------------------------------

# Runs enter on the west edge and closes leave on the east edge, both in the
# channel mouths. The top's clock tree, reset and scan enable come down the
# 20 um channel above the band, and scan chain k runs north to south through
# the three bands, so clk, rst_n, test_mode, scan_en and scan_in sit in the
# gap between the upper macros and scan_out in the gap of the lower row.
band::edge_pins west  [band::ports $::env(BAND_WEST_PORTS)]  Metal3 $channel_bottom [expr {$buffer_y1 - $halo}]
band::edge_pins east  [band::ports $::env(BAND_EAST_PORTS)]  Metal3 $channel_bottom [expr {$upper_y1 - $halo}]
band::edge_pins north [band::ports $::env(BAND_NORTH_PORTS)] Metal2 [expr {$buffer_x2 + 2.0}] [expr {$upper_x1 - 2.0}]
band::edge_pins south [band::ports $::env(BAND_SOUTH_PORTS)] Metal2 [expr {$lower_x2 + 1.0}]  [expr {$east_x1 - 1.0}]

set placed 0
foreach bterm [[band::block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [[band::block] getBTerms]]} {
  error "band: $placed of [llength [[band::block] getBTerms]] ports placed, some match no edge"
}
