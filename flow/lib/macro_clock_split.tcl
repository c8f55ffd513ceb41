# ============================================================================
# macro_clock_split.tcl : macro clock pins off the register tree
# ============================================================================

# The SRAM clock pins are taken off clk before the tree is built and fed from
# its root afterwards, so that they lead the register leaves and cover the
# macros' input hold.
set block [ord::get_db_block]
set macro_clock [odb::dbNet_create $block clk_macro]
$macro_clock setSigType CLOCK

set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    $iterm connect $macro_clock
    incr pins
  }
}
puts "macro clock: $pins SRAM clock pins held off the tree"
