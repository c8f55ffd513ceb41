# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ============================================================================

set block    [ord::get_db_block]
set chains   $::env(SCAN_CHAINS)
set buffer   [[ord::get_db] findMaster sg13g2_buf_2]
set column   [expr {round(25.0 * [$block getDbUnitsPerMicron])}]

# ---- Order -----------------------------------------------------------------

# Flip-flops are taken in columns of 25 um from west to east, up one column
# and down the next, and the sequence is cut into chains whose lengths differ
# by one flip-flop at most.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$x / $column}]
  set key  [expr {$band % 2 ? -$y : $y}]
  lappend flops [list $band $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "scan: $total scan flip-flops for $chains chains"
}

# ---- Stitch ----------------------------------------------------------------

proc scan_output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

proc scan_port_buffer {name master from_net to_net location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm X] connect $to_net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]

  set head [lindex $members 0 3]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_chain${chain}_in"]
    $scan_in connect $in_net
  }
  set head_net [odb::dbNet_create $block "scan_chain${chain}_head"]
  scan_port_buffer "scan_in_buffer_$chain" $buffer $in_net $head_net [$head getLocation]
  [$head findITerm SCD] connect $head_net

  set previous $head
  foreach member [lrange $members 1 end] {
    set inst [lindex $member 3]
    [$inst findITerm SCD] connect [scan_output_net $previous]
    set previous $inst
  }

  # The RTL ties scan_out low; that tie and its net give way to the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match *tie* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  $scan_out connect $out_net
  scan_port_buffer "scan_out_buffer_$chain" $buffer [scan_output_net $previous] $out_net [$previous getLocation]

  puts "scan: chain $chain [llength $members] flip-flops, [$head getName] to [$previous getName]"
}

# ---- Enable tree -----------------------------------------------------------

# The functional modes hold scan_en at 0 by case analysis, so neither port
# buffering nor repair_design touches its net, which reaches every scan
# flip-flop. It gets a port buffer and a tree of its own instead, in which
# every net drives at most eight pins. Each level cuts its pins into as few
# strips across the longer side as the levels below can carry, and each strip
# gets a buffer at its centre.
proc enable_buffer {input output x y} {
  set name "scan_enable_buffer_$::enable_count"
  incr ::enable_count
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc enable_tree {net pins} {
  set count [llength $pins]
  if {$count <= 8} {
    foreach pin $pins {
      [lindex $pin 2] connect $net
    }
    return
  }
  set below 8
  while {8 * $below < $count} {
    set below [expr {8 * $below}]
  }
  set strips [expr {($count + $below - 1) / $below}]
  set size   [expr {($count + $strips - 1) / $strips}]

  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 0]
    lappend ys [lindex $pin 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins   [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]

  for {set first 0} {$first < $count} {incr first $size} {
    set strip [lrange $pins $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach pin $strip {
      incr x [lindex $pin 0]
      incr y [lindex $pin 1]
    }
    set branch [odb::dbNet_create [ord::get_db_block] "scan_enable_$::enable_count"]
    enable_buffer $net $branch [expr {$x / [llength $strip]}] [expr {$y / [llength $strip]}]
    enable_tree $branch $strip
  }
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach iterm [$enable_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend enable_pins [list $x $y $iterm]
  $iterm disconnect
}

set ::enable_count 0
set enable_root [odb::dbNet_create $block scan_enable_root]
set enable_box  [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
enable_buffer $enable_net $enable_root [$enable_box xMin] [expr {[$enable_box yMin] - 10 * [$block getDbUnitsPerMicron]}]
enable_tree $enable_root $enable_pins
puts "scan: scan_en reaches [llength $enable_pins] pins through $::enable_count buffers"

estimate_parasitics -placement
