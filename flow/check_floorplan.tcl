# ============================================================================
# check_floorplan.tcl : placed band against its floorplan and scan plan
# ============================================================================
# Run as: openroad -no_init -exit flow/check_floorplan.tcl with CHECK_DB set to
# a placed database and CHECK_VARS to the level's ORFS vars.tcl.

source $::env(CHECK_VARS)
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ---- Utilization -----------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set free_area [expr {$die_x2 * $die_y2 - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
lassign $::env(BAND_UTILIZATION) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the area beside the macros, planned %s%% to %s%%" $utilization $low $high]

# ---- Macro rows ------------------------------------------------------------

# Upper row flush north and unflipped with pins down, lower row flush south
# and mirrored with pins up: the run buffer and one node table above, two
# node tables below.
set upper {}
set lower {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {abs($y2 - $die_y2) < 0.01} {
    lappend upper $master
    verdict "orientation $name" [expr {$orient eq "R0"}] "$orient in the upper row, planned R0"
  } elseif {abs($y1) < 0.01} {
    lappend lower $master
    verdict "orientation $name" [expr {$orient eq "MX"}] "$orient in the lower row, planned MX"
  } else {
    verdict "row $name" 0 "neither flush north nor flush south ($y1 to $y2 um)"
  }
}
set upper_ok [expr {[llength $upper] == 2 && [llength [lsearch -all $upper $::env(BAND_RUN_BUFFER)]] == 1 \
                    && [llength [lsearch -all $upper $::env(BAND_NODE_TABLE)]] == 1}]
set lower_ok [expr {[llength $lower] == 2 && [llength [lsearch -all $lower $::env(BAND_NODE_TABLE)]] == 2}]
verdict "macro rows" [expr {$upper_ok && $lower_ok}] "upper row {$upper}, lower row {$lower}"

# ---- Keep-outs -------------------------------------------------------------

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_um [$blockage getBBox]]
  }
}

proc covered {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# The halo ring is sampled every micron, half a micron in from its edges.
set halo $::env(BAND_MACRO_HALO)
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set open 0
  set samples 0
  for {set x [expr {max(0.5, $x1 - $halo + 0.5)}]} {$x < min($die_x2, $x2 + $halo)} {set x [expr {$x + 1.0}]} {
    for {set y [expr {max(0.5, $y1 - $halo + 0.5)}]} {$y < min($die_y2, $y2 + $halo)} {set y [expr {$y + 1.0}]} {
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set y [expr {$y2 - 0.5}]
        continue
      }
      incr samples
      if {![covered $x $y $hard]} {
        incr open
      }
    }
  }
  verdict "keep-out [$inst getName]" [expr {$samples > 0 && $open == 0}] \
    "$open of $samples points of the $halo um halo outside any hard blockage"
}

set intruders 0
foreach inst $cells {
  lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
  set cx [expr {($cx1 + $cx2) / 2.0}]
  set cy [expr {($cy1 + $cy2) / 2.0}]
  if {[covered $cx $cy $hard]} {
    incr intruders
  }
}
verdict "keep-out cells" [expr {$intruders == 0}] "$intruders cells centred in a hard keep-out"

# ---- Ports -----------------------------------------------------------------

set unplaced {}
set wrong {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set side ""
  foreach {edge variable} {west BAND_WEST_PORTS east BAND_EAST_PORTS north BAND_NORTH_PORTS south BAND_SOUTH_PORTS} {
    foreach pattern $::env($variable) {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x1 y1 x2 y2
  set actual ""
  if {$x1 < 0.01} {
    set actual west
  } elseif {$x2 > $die_x2 - 0.01} {
    set actual east
  } elseif {$y1 < 0.01} {
    set actual south
  } elseif {$y2 > $die_y2 - 0.01} {
    set actual north
  }
  if {$side eq "" || $actual ne $side} {
    lappend wrong "$name ($actual, planned [expr {$side eq "" ? "none" : $side}])"
  }
}
verdict "port sides" [expr {[llength $unplaced] == 0 && [llength $wrong] == 0}] \
  "[llength [$block getBTerms]] ports, unplaced {[lrange $unplaced 0 9]}, off their side {[lrange $wrong 0 9]}"
verdict "supply ports" [expr {[lsort $supplies] eq {VDD VSS}}] "supply ports {$supplies}"

# ---- Scan ------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict "scan flip-flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flip-flops, [llength $plain_flops] without scan {[lrange $plain_flops 0 4]}"

# Loads of a net, seen through buffers that repair may have added.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[scan_loads [$output getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength $cells]} {
    set next "NULL"
    foreach pair [scan_loads $net] {
      lassign $pair kind load
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [[[$load getInst] findITerm Q] getNet]
        incr length
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  if {!$ended} {
    verdict "scan chain $chain" 0 "does not reach scan_out\[$chain\] ($length flip-flops traced)"
  }
  lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set total    [tcl::mathop::+ {*}$lengths]
verdict "scan balance" [expr {$total == $scan_flops && $longest > 0 && ($longest - $shortest) <= 0.02 * $longest}] \
  "chain lengths {$lengths}, $total of $scan_flops scan flip-flops on chains"

# ---- Routing layers --------------------------------------------------------

set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set low_layer  $::env(MIN_ROUTING_LAYER)
set high_layer $::env(MAX_ROUTING_LAYER)
verdict "routing layers" [expr {$low_layer in $allowed && $high_layer eq "Metal5"}] \
  "signal routing $low_layer to $high_layer, allowed Metal1 to Metal5"

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
