# ============================================================================
# move_pad.tcl : scratch copy of a chip database with one pad moved
# ============================================================================
# Run as: openroad -no_init -exit scripts/handoff/move_pad.tcl with PAD_DB,
# PAD_MOVED, PAD_SHIFT_UM (x and y) and PAD_MOVED_DB.

read_db $::env(PAD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(PAD_SHIFT_UM) shift_x shift_y

set pad [$block findInst $::env(PAD_MOVED)]
if {$pad eq "NULL"} {
  puts "move_pad: no instance $::env(PAD_MOVED)"
  exit 1
}
set net [[$pad findITerm pad] getNet]

# The pad cell moves together with the bond pad on its net.
set moved {}
foreach inst [concat $pad [lmap iterm [$net getITerms] { $iterm getInst }]] {
  if {$inst in $moved || !($inst eq $pad || [string match bondpad_* [[$inst getMaster] getName]])} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($shift_x * $dbu)}] [expr {$y + round($shift_y * $dbu)}]
  lappend moved $inst
  puts "move_pad: [$inst getName] moved by $shift_x $shift_y um"
}

write_db $::env(PAD_MOVED_DB)
