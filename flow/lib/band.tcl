# ============================================================================
# band.tcl : procedures for the labeler band floorplan
# ============================================================================

namespace eval band {}

proc band::um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc band::block {} {
  return [ord::get_db_block]
}

# ---- Queries ---------------------------------------------------------------

# Instances whose master matches the pattern, sorted by instance name.
proc band::macros {master_pattern} {
  set found {}
  foreach inst [[band::block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Ports matching each pattern in turn, every group in bus order.
proc band::ports {patterns} {
  set names {}
  foreach bterm [[band::block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# ---- Macros ----------------------------------------------------------------

# Places one macro with its lower-left corner at (x, y) in um and fixes it.
proc band::place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [band::um $x] [band::um $y]
  $inst setPlacementStatus FIRM
  puts "band: [$inst getName] at ($x, $y) $orient"
}

proc band::macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[band::block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---- Blockages -------------------------------------------------------------

proc band::blockage {x1 y1 x2 y2 {kind hard}} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create [band::block] [band::um $x1] [band::um $y1] [band::um $x2] [band::um $y2]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
  puts [format "band: %s blockage (%.2f %.2f) (%.2f %.2f)" $kind $x1 $y1 $x2 $y2]
}

# Hard keep-outs for one row of macros, sorted west to east: a ring of the
# halo width around each macro, and the gaps between the rings and the die
# edges over the macro's height, so no cell lands in a sliver beside a macro.
proc band::row_keepouts {macros halo} {
  set die [[band::block] getDieArea]
  set dbu [[band::block] getDbUnitsPerMicron]
  set die_x2 [expr {[$die xMax] / double($dbu)}]
  set die_y2 [expr {[$die yMax] / double($dbu)}]
  set boxes {}
  foreach inst $macros {
    lappend boxes [band::macro_box $inst]
  }
  set boxes [lsort -real -index 0 $boxes]

  set west 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set bottom [expr {max(0.0, $y1 - $halo)}]
    set top    [expr {min($die_y2, $y2 + $halo)}]
    band::blockage $west $bottom [expr {$x1 - $halo}] $top
    band::blockage [expr {$x1 - $halo}] $bottom $x1 $top
    band::blockage $x2 $bottom [expr {$x2 + $halo}] $top
    band::blockage $x1 $bottom $x2 $y1
    band::blockage $x1 $y2 $x2 $top
    set west [expr {$x2 + $halo}]
  }
  lassign [lindex $boxes end] x1 y1 x2 y2
  band::blockage $west [expr {max(0.0, $y1 - $halo)}] $die_x2 [expr {min($die_y2, $y2 + $halo)}]
}

# ---- Pins ------------------------------------------------------------------

# Spreads the ports evenly over one edge between from and to (um along the
# edge), each centred on a routing track of the layer.
proc band::edge_pins {side names layer from to} {
  set count [llength $names]
  if {$count == 0} {
    error "band: no ports for the $side edge"
  }
  set die [[band::block] getDieArea]
  set dbu [[band::block] getDbUnitsPerMicron]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  if {$side in {west east}} {
    set pitch 0.42
    set size {0.80 0.20}
  } else {
    set pitch 0.48
    set size {0.20 0.80}
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "band: $count ports do not fit the $side edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round($along / $pitch) * $pitch}]
    switch $side {
      west  { set location [list 0.0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "band: $count ports on the $side edge, $layer, $from to $to um"
}
