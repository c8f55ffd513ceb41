# ============================================================================
# gate_clock.tcl : gated clock branches balanced to the register tree
# ============================================================================

# The tree builder puts the clock gates on a tree of their own and balances
# it against the register tree as if each gate were a register, so every
# gated branch arrives late by its gate and subtree, and by the uneven long
# wires of the gate tree. Hold repair then fills the paths into those
# branches with delay cells, which setup cannot afford. Here the register
# tree and each early branch are delayed until every branch of CLK arrives
# within a tolerance of the latest one.
#
# The test clock muxes are branches too. In test mode the PCLK and SCK
# domains take CLK through them, so the tree is measured with TEST_MODE at 1
# and each mux's CLK input is delayed like a gate when it is early. A late
# mux branch sets no target, since the flow holds the crossings out of CLK
# to 2 ns of data delay. The functional inputs keep their own clocks.
set ::gate_block [ord::get_db_block]
set test_muxes [get_cells {u_pclk_mux.u_mux u_sck_mux.u_mux}]
set_case_analysis 1 [get_ports TEST_MODE]
unset_disable_timing -from A1 -to X $test_muxes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] .. lib clock_sinks.tcl]

# A cell ahead of one input pin, placed beside it.
proc gate_delay_before {iterm name master} {
  set input [$iterm getNet]
  set delayed [odb::dbNet_create $::gate_block "${name}_net"]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  set inst [odb::dbInst_create $::gate_block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $delayed
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# ---- Branches --------------------------------------------------------------

# The register tree is the one that the builder names clkbuf_regs_*, and a
# gated branch is everything below one clock gate cell on CLK. The builder's
# clock net repair may put repeaters (wire*) between the pad and the roots
# of its trees, as it did once the object band grew to 181 rows, so the root
# is sought through them.
set pad_net [[[$::gate_block findInst u_pad_clk] findITerm p2c] getNet]
set register_root ""
set nets [list $pad_net]
for {set depth 0} {$depth < 4 && $register_root eq "" && [llength $nets] > 0} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_regs_* [$inst getName]]} {
        set register_root $inst
      } elseif {[string match wire* [$inst getName]]
                && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set nets $next
}
if {$register_root eq ""} {
  error "gate clock: no register tree on the CLK pad net or behind its repeaters"
}
set register_sinks [clock_sinks [[$register_root findITerm X] getNet]]

set gates {}
foreach inst [$::gate_block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] > 0} {
      lappend gates [list $inst $sinks CLK]
    }
  }
}

# Both test clock muxes are branches of CLK in test mode. The SPI port
# sends MISO from a rising-edge copy there, so its branch needs no early
# clock and is balanced like the camera's.
foreach name {u_pclk_mux.u_mux u_sck_mux.u_mux} {
  set inst [$::gate_block findInst $name]
  if {$inst eq "NULL"} {
    error "gate clock: no test clock mux $name"
  }
  set sinks [clock_sinks [[$inst findITerm X] getNet]]
  lappend gates [list $inst $sinks A1]
}

proc gate_report {tag register_sinks gates} {
  set register [clock_mean $register_sinks]
  set latest $register
  set earliest $register
  foreach gate $gates {
    set mean [clock_mean [lindex $gate 1]]
    if {[lindex $gate 2] eq "CLK"} {
      set latest [expr {max($latest, $mean)}]
    }
    set earliest [expr {min($earliest, $mean)}]
  }
  puts [format "gate clock: %s register tree %.3f ns over %d flip-flops, %d branches from %.3f ns, gated ones up to %.3f ns" \
    $tag $register [llength $register_sinks] [llength $gates] $earliest $latest]
  return $latest
}

set target [gate_report built $register_sinks $gates]

# ---- Delays ----------------------------------------------------------------

# In each round every branch that is still early takes one delay cell, the
# largest whose slow-corner delay fits in what is left, and all branches are
# measured again. The delays below are on the high side of what the cells
# give here, so that a branch is approached from below.
set ::nominal {sg13g2_dlygate4sd3_1 0.85 sg13g2_dlygate4sd2_1 0.55 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_4 0.12}
set tolerance 0.10

proc gate_cell {left} {
  foreach {master delay} $::nominal {
    if {$delay <= $left} {
      return $master
    }
  }
  return ""
}

set branches [list [list [$register_root findITerm A] $register_sinks gate_clock_registers]]
set index 0
foreach gate $gates {
  lassign $gate inst sinks pin
  lappend branches [list [$inst findITerm $pin] $sinks gate_clock_branch_$index]
  incr index
}

# Every branch is measured before any cell of the round goes in, since each
# edit invalidates the arrivals until the parasitics are estimated again.
for {set round 0} {$round < 6} {incr round} {
  set lefts [lmap branch $branches {expr {$target - [clock_mean [lindex $branch 1]]}}]
  set inserted 0
  set next {}
  foreach branch $branches left $lefts {
    lassign $branch iterm sinks name
    set master [gate_cell [expr {$left + 0.05}]]
    if {$left >= $tolerance && $master ne ""} {
      set inst [gate_delay_before $iterm "${name}_$round" $master]
      set iterm [$inst findITerm A]
      incr inserted
    }
    lappend next [list $iterm $sinks $name]
  }
  set branches $next
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
  sta::arrivals_invalid
  puts "gate clock: round $round, $inserted delay cells"
}

detailed_placement
estimate_parasitics -placement
sta::arrivals_invalid
gate_report balanced $register_sinks $gates
foreach gate $gates {
  lassign $gate inst sinks pin
  set mean [clock_mean $sinks]
  if {$pin ne "CLK" || abs($mean - $target) > 0.15} {
    puts [format "gate clock: %s branch at %.3f ns" [$inst getName] $mean]
  }
}

set_case_analysis 0 [get_ports TEST_MODE]
set_disable_timing -from A1 -to X $test_muxes
