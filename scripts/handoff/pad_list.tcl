# ============================================================================
# pad_list.tcl : pads of the final chip database by side
# ============================================================================
# Run as: openroad -no_init -exit scripts/handoff/pad_list.tcl with PAD_DB and
# PAD_CSV.

set database $::env(PAD_DB)
if {![file exists $database]} {
  puts "FAIL pad_list: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# ---- Bond pads -------------------------------------------------------------------

# Each bond pad is a cover cell on the pad net, and its centre is the centre
# of its pad pin's TopMetal2 shape.
set bonds [dict create]
foreach inst [$block getInsts] {
  if {![string match bondpad_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FAIL pad_list: bond pad [$inst getName] is on no net"
    exit 1
  }
  set box [$iterm getBBox]
  dict lappend bonds [[$iterm getNet] getName] [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---- Pad cells ---------------------------------------------------------------------

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {![string match sg13g2_IOPad* $cell]} {
    continue
  }

  set box [$inst getBBox]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$side in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  # The signal is the chip port on the pad pin, and a supply pad's is the net
  # that it feeds.
  set drive -
  switch [$master getType] {
    PAD_POWER {
      set pin [string tolower [string range $cell [string length sg13g2_IOPad] end]]
      set signal [pin_net $inst $pin]
      set direction supply
    }
    PAD_INPUT - PAD_OUTPUT - PAD_INOUT {
      set signal [pin_net $inst pad]
      set bterm [$block findBTerm $signal]
      if {$bterm eq "NULL"} {
        puts "FAIL pad_list: [$inst getName] has no chip port on its pad pin"
        exit 1
      }
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
      if {[regexp {Out(\d+)mA} $cell -> milliamps]} {
        set drive "$milliamps mA"
      }
    }
    default {
      puts "FAIL pad_list: [$inst getName] is a $cell of type [$master getType]"
      exit 1
    }
  }
  if {$signal eq ""} {
    puts "FAIL pad_list: [$inst getName] has no net on its pad or supply pin"
    exit 1
  }

  set domain "[pin_net $inst iovdd]/[pin_net $inst iovss] [pin_net $inst vdd]/[pin_net $inst vss]"

  # The bond pad on the same net nearest the pad cell belongs to it.
  set bond ""
  set nearest ""
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach candidate [expr {[dict exists $bonds $signal] ? [dict get $bonds $signal] : {}}] {
    lassign $candidate name x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set bond [list $x $y]
    }
  }
  if {$bond eq "" || $nearest > 300 * $dbu} {
    puts "FAIL pad_list: [$inst getName] has no bond pad on $signal within 300 um"
    exit 1
  }

  lappend rows [list $side $along $signal $direction $cell $drive $domain [$inst getName] {*}$bond]
}

# ---- Output ------------------------------------------------------------------------

set handle [open $::env(PAD_CSV) w]
puts $handle "side,position,signal,direction,pad_cell,drive,domain,instance,bond_x_um,bond_y_um"
set total 0
foreach side {west east north south} {
  set position 0
  foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along signal direction cell drive domain instance x y
    incr position
    incr total
    puts $handle [join [list $side $position $signal $direction $cell $drive $domain $instance \
                          [microns $x] [microns $y]] ,]
  }
}
close $handle
puts "pad_list: $total pads of [$block getName] written to $::env(PAD_CSV)"
