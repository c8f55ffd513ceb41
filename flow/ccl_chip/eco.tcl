# ============================================================================
# eco.tcl : timing repair on the routed chip top
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- Parasitics --------------------------------------------------------------

# Sign-off's own extraction of the source database, one file a corner, so
# that the repair sees the slack that sign-off reports.
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- Net signatures ------------------------------------------------------------

# A net is routed again when any of its pins is new, gone or moved.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# ---- Repair ----------------------------------------------------------------------

# Fillers come out so that buffers fit. Around legalization every cell that
# the repair left as it was is locked, so that only new and resized cells
# move.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---- CLK pad --------------------------------------------------------------------

# The CLK pad falls slowly into a long net (1.02 ns against 0.27 ns rising
# into 0.41 pF, and the tree's first repeater then took 1.24 ns from that
# edge, top-34's source at global route). The lockup latches ahead of the
# bands launch on the falling edge into the bands' early clock pins, on half
# a cycle. A buf_16 at the core edge beside the pad takes all of the pad's
# loads, so the pad drives a short stub and both edges leave it quickly.
if {"clock" in $::env(ECO_REPAIR)} {
  set pad_iterm [[$block findInst u_pad_clk] findITerm p2c]
  set pad_loads {}
  foreach iterm [[$pad_iterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pad_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set core   [$block getCoreArea]
  set margin [ord::microns_to_dbu 5.0]
  lassign [$pad_iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pad_loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_clock_pad -net_name eco_clock_pad_net
  foreach iterm [[$pad_iterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      # The new net keeps no non-default rule: with the tree's rule on it the
      # incremental global route stopped (GRT-0183, heap underflow in 3D
      # maze routing, top-36).
      [[[$iterm getInst] findITerm X] getNet] setNonDefaultRule NULL
      [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
      puts "eco: CLK pad drives [[$iterm getInst] getName], which takes its [llength $pad_loads] loads"
    }
  }
}

# ---- Far clock sinks -------------------------------------------------------------

# The tree builder and its long-wire repair can leave a flip-flop on a
# trunk net, beside the next level's buffers, whose driver lies hundreds of
# microns away (u_run_coder in top-20, 1,046 um and 200 ps of clock slew at
# the typical corner). Such a flip-flop gets a buffer of its own beside it,
# and the timing repair below absorbs the shift.
if {"clock" in $::env(ECO_REPAIR)} {
  set far_limit [ord::microns_to_dbu 300.0]
  set far 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    if {$driver eq "" || !$trunk} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_clock_sink_$far -net_name eco_clock_sink_net_$far
        incr far
      }
    }
  }
  puts "eco: $far far clock sinks buffered"
}

# A lockup latch hangs on the clock net of the chain's previous flip-flop,
# which can be a trunk net across the die: scan_lockup_0_0 sat 280 um from
# the driver of a 1,600 um PCLK trunk on top-34 (rel18), and its GATE_N saw
# 156 ps of slew at the typical corner, against 150. A buffer takes such a
# latch on a wire of its own, halfway between the driver and the latch: a
# buf_4 beside the driver left scan_lockup_0_0 at the end of 1,000 um of
# wire on top-37, with 475 ps of slew at the typical corner.
if {"clock" in $::env(ECO_REPAIR)} {
  set latch_limit [ord::microns_to_dbu 200.0]
  set latches 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [$inst findITerm GATE_N]
    set net [$gate getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $latch_limit} {
      set middle_x [expr {($x + $driver_x) / 2}]
      set middle_y [expr {($y + $driver_y) / 2}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$inst getName]/GATE_N"] \
        -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] \
        -buffer_name eco_latch_clock_$latches -net_name eco_latch_clock_net_$latches
      [[$inst findITerm GATE_N] getNet] setSigType CLOCK
      puts "eco: [$inst getName] takes its clock from a buffer halfway to [$driver getName]"
      incr latches
    }
  }
  puts "eco: $latches lockup latches given a clock buffer"
}

# ---- Gated branches --------------------------------------------------------------

# The tree step balances every clock gate's branch to the register tree on
# placement estimates, which read the long wires of the gate tree up to
# 0.7 ns slower than sign-off extracts them once routed. Gated registers then
# capture up to 0.8 ns early (rel12a base: u_rule_evaluator's record clock,
# -1.21 ns of setup). Here each branch's mean arrival is taken from
# sign-off's parasitics against the register tree's, and a branch that is
# early by the tolerance or more gets a chain of delay cells ahead of its
# gate, from the gate clock step's nominal slow delays, approached from
# below. A late branch is left as it is.
source [file join [file dirname [info script]] .. lib clock_sinks.tcl]

if {"branches" in $::env(ECO_REPAIR)} {
  set nominal {sg13g2_dlygate4sd3_1 0.85 sg13g2_dlygate4sd2_1 0.55 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_4 0.12}
  set tolerance 0.10
  set register_root [$block findInst clkbuf_regs_0_CLK]
  if {$register_root eq "NULL"} {
    error "eco: no register tree root clkbuf_regs_0_CLK"
  }
  sta::worst_slack_cmd max
  set register_mean [clock_mean [clock_sinks [[$register_root findITerm X] getNet]]]
  set plans {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set left [expr {$register_mean - [clock_mean $sinks]}]
    set chain {}
    foreach {master delay} $nominal {
      while {$left >= $tolerance && $delay <= $left + 0.05} {
        lappend chain $master
        set left [expr {$left - $delay}]
      }
    }
    if {[llength $chain] > 0} {
      lappend plans [list $inst $chain [expr {$register_mean - [clock_mean $sinks]}]]
    }
  }
  set cells 0
  foreach plan $plans {
    lassign $plan inst chain early
    set iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    foreach master $chain {
      set name "eco_branch_delay_$cells"
      set delayed [odb::dbNet_create $block "${name}_net"]
      $delayed setSigType CLOCK
      set input [$iterm getNet]
      $iterm disconnect
      $iterm connect $delayed
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      [$cell findITerm A] connect $input
      [$cell findITerm X] connect $delayed
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set iterm [$cell findITerm A]
      incr cells
    }
    puts [format "eco: branch of %s %.3f ns early, %s ahead of its gate" [$inst getName] $early $chain]
  }
  puts [format "eco: register tree at %.3f ns, %d gated branches delayed with %d cells" $register_mean [llength $plans] $cells]
}

# ---- Band clock trim ---------------------------------------------------------------

# The SRAM clock pins of each band must lead the mean of all the chip's
# register leaves by 0.9 to 1.1 ns at the slow corner. The routed tree moves
# the bands' clocks against each other (top-26: u_object's registers 0.20 ns
# after the chip's mean, where the tree step had balanced them to 0.02 ns),
# so the trim is taken from flat timing of this pass's source: ECO_LEAD
# holds the tables that the clock lead check wrote from the source's
# netlists and sign-off's parasitics (levels.tsv, macro_pins.tsv).
#
# Shifting band b's clock by d_b moves its SRAM pins and its registers
# alike, and the chip's mean by N_b d_b / N. Each shifted band's range of
# leads is centred on the middle of the limits: d_b = M - mid_b - centre,
# with M = (M0 - sum N_b (mid_b + centre) / N) / (1 - sum N_b / N) over the
# shifted bands. A band whose shift comes out under ECO_LEAD_TOLERANCE keeps
# its clock, and the others are solved again without it.
proc read_table {path} {
  if {![file exists $path]} {
    error "eco: no clock lead table $path"
  }
  set handle [open $path]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  return [lmap line $lines {split $line \t}]
}

proc band_shifts {levels pins centre tolerance} {
  set total 0
  set sum 0.0
  set counts [dict create]
  foreach row $levels {
    lassign $row level count mean
    incr total $count
    set sum [expr {$sum + $count * $mean}]
    dict set counts $level $count
  }
  if {$total == 0} {
    error "eco: the clock lead table has no register leaves"
  }
  set mean0 [expr {$sum / $total}]
  set middles [dict create]
  foreach row $pins {
    lassign $row pin level time
    if {$time eq "-"} {
      error "eco: $pin has no clock arrival in the clock lead table"
    }
    dict lappend middles $level $time
  }
  dict for {level times} $middles {
    if {![dict exists $counts $level]} {
      error "eco: SRAM pins of $level but no register leaves in the clock lead table"
    }
    dict set middles $level [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  set free [dict keys $middles]
  while {1} {
    set share 0.0
    set offset 0.0
    foreach level $free {
      set share [expr {$share + double([dict get $counts $level]) / $total}]
      set offset [expr {$offset + [dict get $counts $level] * ([dict get $middles $level] + $centre) / $total}]
    }
    set shifts [dict create]
    if {[llength $free] == 0} {
      return $shifts
    }
    set mean [expr {($mean0 - $offset) / (1.0 - $share)}]
    set kept {}
    foreach level $free {
      set shift [expr {$mean - [dict get $middles $level] - $centre}]
      dict set shifts $level $shift
      if {abs($shift) >= $tolerance} {
        lappend kept $level
      }
    }
    if {[llength $kept] == [llength $free]} {
      puts [format "eco: clock lead, chip register mean %.3f ns now, %.3f ns once trimmed" $mean0 $mean]
      return $shifts
    }
    set free $kept
  }
}

# Slow-corner arrival at a band's clk pin, in ns. The property reads the
# arrivals as last found, so they are updated after each change first.
proc band_arrival {band} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $band/clk] arrival_max_rise]
}

# Tries every choice of master for the band's delay cells (named by the tree
# step band_clock_delay_BAND_ROUND) and keeps the one whose shift of the
# band's clk pin comes nearest the wanted one.
set ::trim_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc trim_choices {cells} {
  if {[llength $cells] == 0} {
    return [list {}]
  }
  set choices {}
  foreach rest [trim_choices [lrange $cells 1 end]] {
    foreach master [concat $::trim_masters bypass] {
      lappend choices [concat [list $master] $rest]
    }
  }
  return $choices
}

# A band that must move earlier than its fastest delay cells allow can also
# lose a cell: 'bypass' hands the cell's loads to its input net, and a
# bypassed cell that the trial keeps is removed once the trial is done.
set ::bypassed [dict create]
proc bypass_cell {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
      lappend loads $iterm
    }
  }
  dict set ::bypassed $cell $loads
}

proc restore_cell {cell} {
  set output [[[[ord::get_db_block] findInst $cell] findITerm X] getNet]
  foreach iterm [dict get $::bypassed $cell] {
    $iterm disconnect
    $iterm connect $output
  }
  dict unset ::bypassed $cell
}

# Bypassed cells are restored last one first before each choice, so that a
# chain of them gets back its order.
proc apply_masters {cells masters} {
  foreach cell [lreverse [dict keys $::bypassed]] {
    restore_cell $cell
  }
  foreach cell $cells master $masters {
    if {$master eq "bypass"} {
      bypass_cell $cell
      continue
    }
    if {[get_property [get_cells $cell] ref_name] ne $master} {
      replace_cell [get_cells $cell] $master
    }
  }
}

proc remove_bypassed {} {
  dict for {cell loads} $::bypassed {
    set inst [[ord::get_db_block] findInst $cell]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "eco: $cell removed"
  }
  set ::bypassed [dict create]
}

if {"lead" in $::env(ECO_REPAIR)} {
  set lead_levels [read_table $::env(ECO_LEAD)/levels.tsv]
  set lead_pins [read_table $::env(ECO_LEAD)/macro_pins.tsv]
  set lead_shifts [band_shifts $lead_levels $lead_pins $::env(ECO_LEAD_CENTRE) $::env(ECO_LEAD_TOLERANCE)]
  dict for {band shift} $lead_shifts {
    if {abs($shift) < $::env(ECO_LEAD_TOLERANCE)} {
      puts [format "eco: band clock of %s kept, shift %+.3f ns wanted" $band $shift]
      continue
    }
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match "band_clock_delay_${band}_*" [$inst getName]]} {
        lappend cells [$inst getName]
      }
    }
    if {[llength $cells] == 0} {
      error "eco: band $band has no delay cell to trim"
    }
    # The last two, nearest the leaf, bound the trials at 81.
    set cells [lrange [lsort -dictionary $cells] end-1 end]
    set original [lmap cell $cells {get_property [get_cells $cell] ref_name}]
    set start [band_arrival $band]
    set best $original
    set best_error [expr {abs($shift)}]
    # The loop's variable must not be 'masters', the dict of the masters
    # before the repair that decides which cells stay locked below.
    foreach choice [trim_choices $cells] {
      apply_masters $cells $choice
      set error [expr {abs([band_arrival $band] - $start - $shift)}]
      if {$error < $best_error - 1e-4} {
        set best $choice
        set best_error $error
      }
    }
    apply_masters $cells $best
    puts [format "eco: band clock of %s shifted %+.3f ns (%+.3f wanted): %s from %s" \
            $band [expr {[band_arrival $band] - $start}] $shift $best $original]
    remove_bypassed
  }
}

if {"design" in $::env(ECO_REPAIR)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
# ---- Weak fanout buffers -----------------------------------------------------------

# repair_timing leaves chains of buf_1 and buf_2 fanout buffers on paths
# that it judges met. In top-21 seven of them carried u_defect's run_ready
# into u_run_dispatch, which the band's Liberty view read at +0.136 ns and
# flat timing at -0.107 ns. Every such buffer on a path within the upsize
# slack is made a buf_4 before the repair.
if {"upsize" in $::env(ECO_REPAIR)} {
  set weak [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_UPSIZE_SLACK)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      if {[regexp {^sg13g2_buf_[12]$} [get_property $inst ref_name]]} {
        set output [[$block findInst [get_full_name $inst]] findITerm X]
        if {[[$output getNet] getSigType] ne "CLOCK"} {
          dict set weak [get_full_name $inst] 1
        }
      }
    }
  }
  foreach name [dict keys $weak] {
    replace_cell [get_cells $name] sg13g2_buf_4
  }
  puts "eco: [dict size $weak] weak fanout buffers made buf_4"
}

# ---- Weak drivers of long nets -------------------------------------------------------

# The base flow's repair_design left gates of strength 1 or 2 driving long
# wires. In top-24 an o21ai_1 in u_tree_manager drove 126 fF with 1.9 ns of
# slew, and setup at a clock gate missed by 0.053 ns once the diodes' nets
# had been routed again beside it. Every such net over the long-net limit
# on a path within the upsize slack gets a buf_4 beside its driver.
if {"weak" in $::env(ECO_REPAIR)} {
  set long_limit [ord::microns_to_dbu $::env(ECO_LONG_NET)]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_UPSIZE_SLACK)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set master [get_property [$pin instance] ref_name]
      if {[regexp {^sg13g2_.*_[12]$} $master] && ![string match sg13g2_dlygate* $master]
          && ![string match sg13g2_buf_* $master]} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  set weak_long 0
  foreach name [dict keys $drivers] {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$load isInputSignal]} {
        lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length <= $long_limit || [llength $loads] == 0} {
      continue
    }
    if {"NULL" in $loads} {
      error "eco: a load of [$net getName] is not in the timing graph"
    }
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_weak_$weak_long -net_name eco_weak_net_$weak_long
    puts "eco: [$net getName], [format %.0f [ord::dbu_to_microns $length]] um from [get_property [$pin instance] ref_name] $name, buffered"
    incr weak_long
  }
  puts "eco: $weak_long weak drivers of long nets buffered"
}

# ---- Hold buffers on setup paths ---------------------------------------------

# The flow repairs hold on its own estimates, and on the first 0.1.4 top it
# left two dlygate4sd3_1 (1.4 ns at the slow corner) between u_defect's
# close_line output and u_tree_manager, on a path that then missed setup by
# 0.95 ns. Each of the flow's delay cells with less setup slack through its
# output than the margin becomes a buf_2 in place, and the hold repair below
# puts back only what sign-off's parasitics call for. A search of the failing
# paths, one path an endpoint, had missed three of them (2.1 ns) between
# run_dispatch's read pointer and a queue's output register (top-34, rel18,
# -0.461 ns). The cells stay as buffers because they also isolate loads:
# bypassed instead, those on the close_line outputs left 442 fF on the band's
# pin (-0.734 ns, rel18f).
if {"unhold" in $::env(ECO_REPAIR)} {
  set fast [[ord::get_db] findMaster sg13g2_buf_2]
  set unhold 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold[0-9]+$} $name] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "$name/X"]
    if {$pin ne "NULL" && [get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
      $inst swapMaster $fast
      incr unhold
    }
  }
  puts "eco: $unhold delay cells of the flow made buf_2 on paths under the setup margin"
}

# ---- Band outputs -----------------------------------------------------------------

# A band output pin is driven by the band's own small output buffer, and a
# long top net behind it gave the slowest paths of top-35 and top-37
# (u_defect/close_line[5]: 346 fF over nine loads, a slew of 2.18 ns and
# 3.66 ns from the band's clock pin, -0.310 ns). A buf_8 just outside each
# pin whose net spans more than ECO_LONG_NET takes the net's loads, and the
# band then drives a stub.
if {"bands" in $::env(ECO_REPAIR)} {
  set long_limit [ord::microns_to_dbu $::env(ECO_LONG_NET)]
  set outside [ord::microns_to_dbu 3.0]
  set buffered 0
  foreach band [$block getInsts] {
    if {[[$band getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$band getBBox]
    foreach iterm [$band getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads {}
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$length <= $long_limit} {
        continue
      }
      if {"NULL" in $loads} {
        error "eco: a load of [$net getName] is not in the timing graph"
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $outside}]
      } elseif {[$pin xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $outside}]
      } elseif {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - $outside}]
      } else {
        set y [expr {[$box yMax] + $outside}]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_band_$buffered -net_name eco_band_net_$buffered
      incr buffered
    }
  }
  puts "eco: $buffered band outputs buffered at their pins"
}

if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
}
# ---- Long nets of the repair ---------------------------------------------------

# The repair times the nets that it changes with wire load models, which see
# no wire. In top-22 a buffer that repair_design placed among its loads left
# a nand2_1 in u_tree_manager driving 640 um (197 fF, 1.8 ns of slew), and
# setup missed by 0.169 ns. Every changed net that is longer than the limit
# and driven by a cell of strength 1 or 2 gets a buf_4 beside its driver.
if {"long" in $::env(ECO_REPAIR)} {
  set long_limit [ord::microns_to_dbu $::env(ECO_LONG_NET)]
  set long 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
      continue
    }
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "" || [llength $xs] < 2} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_.*_[12]$} $master] || [string match sg13g2_dlygate* $master]} {
      continue
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > $long_limit} {
      if {"NULL" in $loads} {
        error "eco: a load of $name is not in the timing graph"
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_long_$long -net_name eco_long_net_$long
      puts "eco: $name, [format %.0f [ord::dbu_to_microns $length]] um from $master [$driver getName], buffered"
      incr long
    }
  }
  puts "eco: $long long nets buffered at their drivers"
}

# ---- Func setup guard -------------------------------------------------------------

# The shift pass repairs hold against shift constraints alone and sees no
# func setup. On top-31 it put two dlygate4sd3_1 (1.5 ns) behind the pixel
# FIFO's read multiplexer, on the func path from read_binary into
# u_run_coder, which then missed setup by 0.310 ns. The func pass lists every
# net whose driver has less func setup slack than ECO_SHIFT_GUARD, and the
# shift pass marks them don't-touch, so that its hold cells go elsewhere on
# the path.
set guarded {}
if {"guarded" in $::env(ECO_REPAIR)} {
  set file [open $::env(ECO_GUARD_FILE) r]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: guarded net $name is not in the database"
    }
    $net setDoNotTouch 1
    lappend guarded $net
  }
  close $file
  puts "eco: [llength $guarded] nets under $::env(ECO_SHIFT_GUARD) ns of func setup slack kept free of hold cells"
}

if {"hold" in $::env(ECO_REPAIR)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
}

foreach net $guarded {
  $net setDoNotTouch 0
}

# ---- Hold cells at guarded endpoints -------------------------------------------

# A guarded net can end at a flip-flop whose own func paths have slack to
# spare, such as the pixel FIFO's write pointer into its synchronizer's
# first stage (a PCLK-to-CLK crossing bounded by set_max_delay in func, but
# one clock in shift). The net stays guarded for its other loads, and such
# an endpoint gets delay cells on its own input pin instead, which lengthen
# only the paths that end there (top-32: -0.155 ns of shift hold left on
# six of them).
if {"endpoints" in $::env(ECO_REPAIR)} {
  set func_slack [dict create]
  set file [open $::env(ECO_ENDPOINT_FILE) r]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name slack
    dict set func_slack $name $slack
  }
  close $file
  set endpoint_cells 0
  set endpoint_pins 0

  # The path ends go stale once a cell is inserted, so their pins are read first.
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  # Each delay cell is charged 0.8 ns of the endpoint's func setup slack
  # (a dlygate4sd3_1 with its wire at the slow corner), and the slack over the
  # setup margin pays for at most three. The pad inputs D and LVAL, whose
  # capture clock comes through the PCLK test mux in shift, had 1.8 ns of func
  # slack and missed shift hold by 0.604 ns on top-34 (rel18).
  set cell_delay 0.8
  foreach name $names {
    set pin [get_pins $name]
    if {![dict exists $func_slack $name]} {
      continue
    }
    set spare [expr {[dict get $func_slack $name] - $::env(ECO_SETUP_MARGIN)}]
    if {$spare < $cell_delay} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cells 0
    while {[get_property $pin slack_min] < $::env(ECO_HOLD_MARGIN) && $cells < 3 && $spare >= $cell_delay} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] -location $location \
        -buffer_name eco_endpoint_hold_$endpoint_cells -net_name eco_endpoint_hold_net_$endpoint_cells
      incr endpoint_cells
      incr cells
      set spare [expr {$spare - $cell_delay}]
    }
    puts [format "eco: %s, func setup slack %.3f ns, %d delay cells, shift hold slack %.3f ns" \
            $name [dict get $func_slack $name] $cells [get_property $pin slack_min]]
    incr endpoint_pins
  }
  puts "eco: $endpoint_cells delay cells on $endpoint_pins guarded endpoints"
}

if {"guard" in $::env(ECO_REPAIR)} {
  set file [open $::env(ECO_GUARD_FILE) w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [get_property $pin slack_max] < $::env(ECO_SHIFT_GUARD)} {
        puts $file [$net getName]
        incr count
      }
    }
  }
  close $file
  puts "eco: $count nets under $::env(ECO_SHIFT_GUARD) ns of func setup slack listed for the shift pass"

  # Func setup slack of each load on a guarded net
  set file [open $::env(ECO_ENDPOINT_FILE) w]
  set guard_file [open $::env(ECO_GUARD_FILE) r]
  foreach name [split [string trim [read $guard_file]] "\n"] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        puts $file [list [get_full_name $pin] [get_property $pin slack_max]]
      }
    }
  }
  close $guard_file
  close $file
}

# ---- Band diodes ------------------------------------------------------------------

# A band's abstract has no antenna values, so check_antennas does not see
# the gates at either end of a net that crosses a band edge. The kit's deck,
# with a diode counted only from the layer that joins it, read ratios of up
# to 1,159 there on top-23 (limit 200). Each band input gets a diode just
# outside its pin, and each top gate that a band drives gets one of its own
# beside it, whatever other diodes the net has, since a diode counts only
# from the layer that joins it and one beside the gate is joined low. The
# bands also put a diode inside each of their own pins.
# A band output on the north or south edge leaves between two SRAMs, where
# the band's own wire can run far on a lower metal (140 um of Metal2 behind
# u_defect/scan_out[2], ratio 275 on top-25), so it gets one outside its pin
# as well.
if {"diodes" in $::env(ECO_REPAIR)} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set outside [ord::microns_to_dbu 2.0]
  set near [ord::microns_to_dbu 20.0]
  set diodes 0

  proc has_diode {net x y near} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $near} {
          return 1
        }
      }
    }
    return 0
  }

  # Each pin that a diode serves is marked, so that a later pass adds none
  # for it, wherever legalization has moved its diode.
  proc covered {iterm} {
    return [expr {[odb::dbBoolProperty_find $iterm eco_diode] ne "NULL"}]
  }

  proc add_diode {block master net x y} {
    upvar diodes diodes
    while {[$block findInst eco_diode_$diodes] ne "NULL"} {
      incr diodes
    }
    set diode [odb::dbInst_create $block $master eco_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }

  set added 0
  foreach band [$block getInsts] {
    if {[[$band getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$band getBBox]
    foreach iterm [$band getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set edge [expr {[$pin yMin] <= [$box yMin] || [$pin yMax] >= [$box yMax]}]
      if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && $edge)} {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin xMin] <= [$box xMin]} {
          set x [expr {[$box xMin] - $outside - [$diode_master getWidth]}]
        } elseif {[$pin xMax] >= [$box xMax]} {
          set x [expr {[$box xMax] + $outside}]
        } elseif {[$pin yMin] <= [$box yMin]} {
          set y [expr {[$box yMin] - $outside - [$diode_master getHeight]}]
        } else {
          set y [expr {[$box yMax] + $outside}]
        }
        if {![covered $iterm]} {
          if {![has_diode $net $x $y $near]} {
            add_diode $block $diode_master $net $x $y
            incr added
          }
          odb::dbBoolProperty_create $iterm eco_diode 1
        }
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          set type [[$inst getMaster] getType]
          if {![$load isInputSignal] || $type eq "BLOCK" || [string match PAD* $type]
              || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          if {[covered $load]} {
            continue
          }
          set gate [$inst getBBox]
          add_diode $block $diode_master $net [$gate xMax] [$gate yMin]
          incr added
          odb::dbBoolProperty_create $load eco_diode 1
        }
      }
    }
  }
  puts "eco: $added band diodes added"
}

set locked {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr free
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $free new or resized cells legalized"

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental

puts "eco: after repair, estimated"
report_worst_slack -max
report_worst_slack -min

# ---- Routing -------------------------------------------------------------------

# The first passes settle a small change, and a few markers that outlast
# them are not worth the router's remaining 50 iterations.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_$::env(ECO_PASS)_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets and new buffers can break the antenna rules again, so
# diodes are added and the router runs again up to three times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_$::env(ECO_PASS)_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
