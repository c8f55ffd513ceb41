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

estimate_parasitics -placement
