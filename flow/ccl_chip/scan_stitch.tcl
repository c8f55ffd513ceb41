# ============================================================================
# scan_stitch.tcl : chip scan chains through the top and the bands
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains 4
set bands  {u_defect u_object u_severe}

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set ::scan_latch_master [$db findMaster sg13g2_dllrq_1]
set ::scan_tie_master   [$db findMaster sg13g2_tiehi]
set ::scan_latches      0
set gate_master         [$db findMaster sg13g2_and2_1]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc input_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Clock tree of each flip-flop
# ----------------------------------------------------------------------------
# A flip-flop's tree is the net that its clock reaches back through clock
# gates, buffers and inverters: the CLK pad, or a test clock mux. An odd
# number of inverters marks a falling-edge flip-flop.
proc clock_source {inst} {
  set net [pin_net $inst CLK]
  set inversions 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      if {[string match sg13g2_inv* $master]} {
        incr inversions
      }
      set net [pin_net $driver A]
    } else {
      break
    }
  }
  if {$net eq "NULL"} {
    error "scan: the clock of [$inst getName] has no source"
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

# ----------------------------------------------------------------------------
# Flip-flops of the top
# ----------------------------------------------------------------------------
set rising  {}
set falling {}
set source  [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_source $inst] root inverted
  dict set source [$inst getName] $root
  if {$inverted} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}

# The SPI port's MISO register is the only falling-edge flip-flop. It heads
# a chain: it takes the tester's bit at the falling edge after the bit was
# applied, and the next flip-flop takes it at the following rising edge, so
# it counts as one full stage. Behind a rising-edge flip-flop it would pass
# the bit on within the same cycle and shorten the chain by one.
if {[llength $falling] > 1} {
  error "scan: [llength $falling] falling-edge flip-flops, at most one can head a chain"
}

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------
# Flip-flops are grouped by clock tree, so that a chain changes tree at most
# once per group, and the groups follow each other from west to east. In a
# group they are taken in columns of 50 um from west to east, up one column
# and down the next.
set column [expr {50 * $dbu}]
set groups [dict create]
foreach inst $rising {
  lassign [$inst getLocation] x y
  set strip [expr {$x / $column}]
  set key   [expr {$strip % 2 ? -$y : $y}]
  dict lappend groups [dict get $source [$inst getName]] [list $strip $key [$inst getName] $inst]
}

set trees {}
dict for {root members} $groups {
  set sum 0
  foreach member $members {
    incr sum [lindex $member 0]
  }
  lappend trees [list [expr {double($sum) / [llength $members]}] $root]
}

set order {}
foreach tree [lsort -real -index 0 $trees] {
  set root    [lindex $tree 1]
  set members [dict get $groups $root]
  set members [lsort -integer -index 1 [lsort -dictionary -index 2 $members]]
  set members [lsort -integer -index 0 $members]
  lappend order {*}[lmap entry $members {lindex $entry 3}]
  puts "scan: tree $root holds [llength $members] rising flip-flops"
}

# A synchronizer's first stage moves to just before its second stage, so
# that it never ends a segment or feeds a lockup latch into another domain.
proc second_stage {name} {
  foreach {first second} {.stage_first .stage_last .stage .q} {
    set index [string last $first $name]
    if {$index >= 0} {
      set tail [string range $name [expr {$index + [string length $first]}] end]
      if {[regexp {^(\\\[\d+\\\]|\[\d+\])?\$} $tail]} {
        return [string replace $name $index [expr {$index + [string length $first] - 1}] $second]
      }
    }
  }
  return ""
}

set names [lmap inst $order {$inst getName}]
set first_stages {}
foreach inst $order {
  set partner [second_stage [$inst getName]]
  if {$partner ne "" && [lsearch -exact $names $partner] >= 0} {
    lappend first_stages [$inst getName] $partner
  }
}
foreach {first partner} $first_stages {
  set from [lsearch -exact $names $first]
  set inst [lindex $order $from]
  set order [lreplace $order $from $from]
  set names [lreplace $names $from $from]
  set to [lsearch -exact $names $partner]
  set order [linsert $order $to $inst]
  set names [linsert $names $to $first]
}
set synchronizers [dict create {*}$first_stages]

# ----------------------------------------------------------------------------
# Top segments
# ----------------------------------------------------------------------------
# Segments are cut from the west, so segment 3 is the east strip's, nearest
# the SPI port whose MISO register heads it. Every segment holds the same
# number of stages within one, the MISO register counted.
set total [expr {[llength $order] + [llength $falling]}]
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  set end  [expr {$start + $size - 1}]
  if {$chain == $chains - 1} {
    set end [expr {[llength $order] - 1}]
  } elseif {[dict exists $synchronizers [[lindex $order $end] getName]]} {
    incr end
  }
  lappend segments [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# ----------------------------------------------------------------------------
# Old scan connections
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low and feeds every band from the scan
# inputs. Both give way to the chains.
foreach band $bands {
  set inst [$block findInst $band]
  if {$inst eq "NULL"} {
    error "scan: band $band is not in the design"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set iterm [$inst findITerm "scan_in\[$chain\]"]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

set test_mode [pin_net [$block findInst u_pad_test_mode] p2c]
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad  [$block findInst "u_pad_scan_out$chain"]
  set core [pin_net $pad c2p]
  if {$core ne "NULL"} {
    foreach iterm [$core getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    [$pad findITerm c2p] disconnect
    if {[llength [$core getITerms]] == 0 && [llength [$core getBTerms]] == 0} {
      odb::dbNet_destroy $core
    }
  }
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
# A latch is open while its clock is low, so it holds the launching stage's
# bit through the high phase and the next tree takes it half a period later.
# It runs on the launching stage's clock net.
proc lockup {chain from_net clock_net location} {
  set block [ord::get_db_block]
  set name  "scan_lockup_${chain}_$::scan_latches"
  set latch [odb::dbInst_create $block $::scan_latch_master $name]
  input_pin $latch D $from_net
  input_pin $latch GATE_N $clock_net

  # RESET_B is held high, since a lockup latch takes no reset.
  set tie [odb::dbInst_create $block $::scan_tie_master "${name}_tie"]
  set high [new_net "${name}_reset_b"]
  [$tie findITerm L_HI] connect $high
  input_pin $latch RESET_B $high

  foreach cell [list $latch $tie] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  incr ::scan_latches
  return [output_net $latch Q]
}

proc midpoint {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

proc pin_location {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[catch {$iterm getAvgXY} point] || [lindex $point 0] == 0} {
    return [$inst getLocation]
  }
  return [lrange $point 1 2]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set clk_root [[pin_net [$block findInst u_pad_clk] p2c] getName]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $segments $chain]
  set scan_in [pin_net [$block findInst "u_pad_scan_in$chain"] p2c]
  if {$scan_in eq "NULL"} {
    error "scan: the SCAN_IN\[$chain\] pad drives no net"
  }
  set net $scan_in
  set stages 0
  set head [lindex $members 0]

  if {$chain == $chains - 1 && [llength $falling] > 0} {
    set head [lindex $falling 0]
    input_pin $head SCD $net
    set net [output_net $head Q]
    incr stages
  }

  set previous ""
  foreach inst $members {
    if {$previous ne "" && [dict get $source [$previous getName]] ne [dict get $source [$inst getName]]} {
      set net [lockup $chain $net [pin_net $previous CLK] [midpoint [$previous getLocation] [$inst getLocation]]]
    }
    input_pin $inst SCD $net
    set net [output_net $inst Q]
    set previous $inst
    incr stages
  }
  set top_stages $stages

  # Top segment into the bands, each band's segment into the next. The latch
  # ahead of a band sits at the band's scan_in pin, so that the long wire
  # lies on the full-cycle path into the latch and not on the half cycle
  # from the latch into the band. CLK's tree reaches every band's pins. The
  # SPI port's and the camera's trees stay beside their ports, so a latch
  # behind one of their flip-flops sits by that flip-flop instead: at the
  # band's pin it stretched the SCK tree over u_defect, whose buffers were
  # then legalized along the channel below it, and the latch's clock pin
  # read 230 ps of slew against 150 (top-30). The half cycle into the band
  # had 16.6 ns to spare in shift there. A latch behind a flip-flop of a
  # gated CLK branch takes CLK itself. On the gated clock it put the branch's
  # wire to the band's pin on the half cycle (u_defect/scan_in[0] at -1.365 ns
  # after repair at global route, behind a run_dispatch queue entry).
  set clock_net [pin_net $previous CLK]
  set location  [$previous getLocation]
  if {[dict get $source [$previous getName]] eq $clk_root} {
    set clock_net [$block findNet $clk_root]
    set location ""
  }
  foreach band $bands {
    set inst [$block findInst $band]
    if {$location eq ""} {
      set location [pin_location $inst "scan_in\[$chain\]"]
    }
    set net [lockup $chain $net $clock_net $location]
    set location ""
    input_pin $inst "scan_in\[$chain\]" $net
    set net [output_net $inst "scan_out\[$chain\]"]
    set clock_net [pin_net $inst clk]
  }

  # SCAN_OUT shows the chain in test mode only.
  set pad  [$block findInst "u_pad_scan_out$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  input_pin $gate A $net
  input_pin $gate B $test_mode
  set out [new_net "scan_chain${chain}_out"]
  [$gate findITerm X] connect $out
  [$pad findITerm c2p] connect $out
  $gate setLocation {*}[pin_location $pad c2p]
  $gate setPlacementStatus PLACED

  puts [format "scan: chain %d, %d top stages from %s to %s, then %s" \
    $chain $top_stages [$head getName] [$previous getName] [join $bands ", "]]
}
puts "scan: [llength $rising] rising and [llength $falling] falling flip-flops at the top, $::scan_latches lockup latches"
