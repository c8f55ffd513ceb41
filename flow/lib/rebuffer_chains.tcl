# ============================================================================
# rebuffer_chains.tcl : strip chains of repair buffers
# ============================================================================

# repair_timing can leave strings of small rebuffer cells, each driving only
# the next, on nets it then fails to repair (flow-19: 120 such links after
# the tree's repair, up to eight in a row on the worst paths of
# object_labeler, 0.8 to 1.1 ns each string). Each chain is cut back to its
# first buffer, which still parts its loads from the driver's other loads.
proc rebuffer_chain_cells {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set next [lindex $loads 0]
    if {[string match rebuffer* [$next getName]] && [string match sg13g2_buf_* [[$next getMaster] getName]]} {
      dict set names [$next getName] 1
    }
  }
  return [dict keys $names]
}

proc remove_rebuffer_chains {tag} {
  set names [rebuffer_chain_cells]
  puts "rebuffer chains: [llength $names] cells in chains ($tag)"
  # remove_buffers with no argument would strip every buffer, the clock
  # tree's too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
