# ============================================================================
# utilization.tcl : core utilization of the chip over all levels
# ============================================================================
# Run as: openroad -no_init -exit scripts/targets/utilization.tcl with
# TARGET_TOP_DB (the top's database), TARGET_LEVEL_DBS (one database for each
# hardened partition, same stage) and TARGET_LIMIT_PCT (the specification's
# starting utilization).

set limit [expr {double($::env(TARGET_LIMIT_PCT))}]

# Fill and decap (CORE SPACER), taps and end caps are not logic.
proc level_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
      lappend blocks [$master getName] $area
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $blocks]
}

# ---- Partitions --------------------------------------------------------------

set partition_cells  [dict create]
set partition_macros [dict create]
foreach path $::env(TARGET_LEVEL_DBS) {
  if {![file exists $path]} {
    puts "FAIL utilization: partition database $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  lassign [level_areas $block] cells blocks
  set macros 0.0
  foreach {name area} $blocks {
    set macros [expr {$macros + $area}]
  }
  dict set partition_cells  [$block getName] $cells
  dict set partition_macros [$block getName] $macros
}

# ---- Top ---------------------------------------------------------------------

if {![file exists $::env(TARGET_TOP_DB)]} {
  puts "FAIL utilization: top database $::env(TARGET_TOP_DB) is missing"
  exit 1
}
read_db $::env(TARGET_TOP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
lassign [level_areas $block] top_cells blocks

set top_macros 0.0
set used [dict create]
foreach {name area} $blocks {
  if {[dict exists $partition_cells $name]} {
    dict incr used $name
  } elseif {[string match RM_IHPSG13* $name]} {
    set top_macros [expr {$top_macros + $area}]
  } else {
    puts "FAIL utilization: no database given for the block $name"
    exit 1
  }
}
set cells  $top_cells
set macros $top_macros
puts [format "%-24s %10s %12s %12s" level instances cells_um2 sram_um2]
puts [format "%-24s %10d %12.0f %12.0f" [$block getName] 1 $top_cells $top_macros]
foreach name [dict keys $partition_cells] {
  if {![dict exists $used $name]} {
    puts "FAIL utilization: the top holds no instance of $name"
    exit 1
  }
  set count [dict get $used $name]
  set level_cells  [expr {$count * [dict get $partition_cells $name]}]
  set level_macros [expr {$count * [dict get $partition_macros $name]}]
  set cells  [expr {$cells + $level_cells}]
  set macros [expr {$macros + $level_macros}]
  puts [format "%-24s %10d %12.0f %12.0f" $name $count $level_cells $level_macros]
}

# ---- Verdict -------------------------------------------------------------------

set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
set detail [format "%.1f%% (%.0f um2 of cells and %.0f um2 of SRAM in a core of %.0f um2), limit %.1f%%" \
              $utilization $cells $macros $core_area $limit]
if {$utilization <= $limit} {
  puts "PASS utilization: $detail"
} else {
  puts "FAIL utilization: $detail"
  exit 1
}
