# ============================================================================
# band_clock.tcl : band clock trunk balanced to the bands' insertion
# ============================================================================

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::band_names {u_defect u_object u_severe}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# One strong buffer just inside the core below the CLK pad, and one buffer
# beside each band's clk pin in the channel north of the band, offset to the
# east so that it leaves the pin's own track free. Repair then adds
# repeaters on the long trunk wires.
set root     [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set pad_box  [[$block findInst u_pad_clk] getBBox]
set core     [$block getCoreArea]
set trunk    [clock_net band_clock_trunk]
set location [list [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [expr {[$core yMax] - 10 * $dbu}]]
clock_buffer band_clock_root sg13g2_buf_16 $root $trunk $location

set held [$block findNet clk_band]
foreach band $::band_names {
  set inst  [$block findInst $band]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set leaf [clock_net "band_clock_$band"]
  $iterm disconnect
  $iterm connect $leaf
  clock_buffer "band_clock_leaf_$band" sg13g2_buf_8 $trunk $leaf \
    [list [expr {$x + 15 * $dbu}] [expr {[[$inst getBBox] yMax] + 8 * $dbu}]]
}
odb::dbNet_destroy $held

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion of each band
# ----------------------------------------------------------------------------
# The band's Liberty view gives the delay from its clk pin to its registers
# as max_clock_tree_path on clk. The slow view's rise value is used.
proc band_insertion {band} {
  set master [[[[ord::get_db_block] findInst $band] getMaster] getName]
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first {pin ("clk")} $text]
    if {$start < 0} {
      set start [string first {pin("clk")} $text]
    }
    set rest [string range $text $start end]
    if {$start >= 0 && [regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $rest -> value]} {
      return $value
    }
  }
  error "band clock: no max_clock_tree_path on clk of $master in the slow views"
}

set ::band_insertions [dict create]
foreach band $::band_names {
  dict set ::band_insertions $band [band_insertion $band]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The lead of a band is the mean clock arrival at the top's registers less
# the arrival at the band's registers (clk pin plus insertion). A band that
# is late delays the whole register tree, one that is early gets a delay
# cell ahead of its leaf buffer, each chosen by trial.
set ::top_registers {}
foreach pin [all_registers -clock [get_clocks CLK] -edge_triggered -clock_pins] {
  if {[lsearch -exact $::band_names [lindex [split [get_full_name $pin] /] 0]] < 0} {
    lappend ::top_registers $pin
  }
}

proc register_arrival {} {
  set total 0.0
  foreach pin $::top_registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $::top_registers]}]
}

proc band_lead {band} {
  set pin_arrival [get_property [get_pins $band/clk] arrival_max_rise]
  return [expr {[register_arrival] - $pin_arrival - [dict get $::band_insertions $band]}]
}

proc report_leads {tag} {
  set mean [register_arrival]
  foreach band $::band_names {
    puts [format "band clock: %s %s clk at %.3f ns, registers at %.3f ns, top registers at %.3f ns, lead %.3f ns" \
      $tag $band [get_property [get_pins $band/clk] arrival_max_rise] \
      [expr {[get_property [get_pins $band/clk] arrival_max_rise] + [dict get $::band_insertions $band]}] $mean [band_lead $band]]
  }
}

# Moves every load of a clock net but the one named behind a new cell.
proc insert_delay {driven name master location keep} {
  set delayed [clock_net "${name}_net"]
  foreach iterm [$driven getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set inst [clock_buffer $name $master $driven $delayed $location]
  estimate_parasitics -placement
  return $inst
}

proc remove_delay {inst} {
  set driven  [[$inst findITerm A] getNet]
  set delayed [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$delayed getITerms] {
    $iterm disconnect
    $iterm connect $driven
  }
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}

# Tries each delay cell at one point and keeps the one whose measure comes
# nearest zero, if any improves on none.
set ::delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc trim {driven name location keep measure} {
  set best ""
  set best_error [expr {abs([{*}$measure])}]
  foreach master $::delay_cells {
    set trial [insert_delay $driven "${name}_trial" $master $location $keep]
    set error [expr {abs([{*}$measure])}]
    remove_delay $trial
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {$best ne ""} {
    insert_delay $driven $name $best $location $keep
    puts "band clock: $name is $best"
  }
}

proc latest_lead {} {
  return [tcl::mathfunc::min {*}[lmap band $::band_names {band_lead $band}]]
}

report_leads trunk
set tolerance 0.10
for {set round 0} {$round < 3 && [latest_lead] < -$tolerance} {incr round} {
  set keep [list u_pad_clk band_clock_root]
  trim $root "register_clock_delay_$round" [list [lindex $location 0] [expr {[lindex $location 1] - 20 * $dbu}]] $keep latest_lead
}
foreach band $::band_names {
  set leaf [$block findInst "band_clock_leaf_$band"]
  for {set round 0} {$round < 3 && [band_lead $band] > $tolerance} {incr round} {
    set driven [[$leaf findITerm A] getNet]
    set keep [lmap iterm [$driven getITerms] {
      expr {[[$iterm getInst] getName] eq [$leaf getName] ? "" : [[$iterm getInst] getName]}
    }]
    trim $driven "band_clock_delay_${band}_$round" [$leaf getLocation] $keep [list band_lead $band]
  }
}
detailed_placement
estimate_parasitics -placement
report_leads balanced
