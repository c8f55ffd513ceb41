# ============================================================================
# clock_fanout.tcl : clock nets held to the kit's fanout limit
# ============================================================================

# The tree builder can leave a gated branch with 16 sinks on one buffer
# (u_bist_controller in top-17 and top-19, where they are the next level's
# buffers), beyond the kit's fanout limit of 8. Such a net's sinks are split
# west to east among buffers of eight sinks each, so every sink of the net
# gets the same extra stage. This runs ahead of gate_clock.tcl, whose
# balancing then counts that stage.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  # The partitions' clock pins are left to band_clock.tcl, and the pads'
  # nets to the tree builder.
  set sinks {}
  set standard 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} {
        set standard 0
      }
    }
  }
  if {!$standard || [llength $sinks] <= 8} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set branch [odb::dbNet_create $block "[$net getName]_split_$first"]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $sink_x
      incr sum_y $sink_y
    }
    clock_buffer "[$net getName]_split_buffer_$first" sg13g2_buf_8 $net $branch \
      [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  puts "clock fanout: [$net getName] split, [llength $sinks] sinks"
  incr split
}
detailed_placement
puts "clock fanout: $split nets split"
