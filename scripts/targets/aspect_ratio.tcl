# ============================================================================
# aspect_ratio.tcl : die aspect ratio of the top level
# ============================================================================
# Run as: openroad -no_init -exit scripts/targets/aspect_ratio.tcl with
# TARGET_TOP_DB and TARGET_LIMIT (the specification's longest to shortest side).

set limit [expr {double($::env(TARGET_LIMIT))}]
if {![file exists $::env(TARGET_TOP_DB)]} {
  puts "FAIL aspect_ratio: top database $::env(TARGET_TOP_DB) is missing"
  exit 1
}
read_db $::env(TARGET_TOP_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {$width <= 0 || $height <= 0} {
  puts "FAIL aspect_ratio: the die of [$block getName] has no area"
  exit 1
}

set ratio  [expr {max($width, $height) / min($width, $height)}]
set detail [format "%.3f:1 (die %.1f x %.1f um), limit %.2f:1" $ratio $width $height $limit]
if {$ratio <= $limit} {
  puts "PASS aspect_ratio: $detail"
} else {
  puts "FAIL aspect_ratio: $detail"
  exit 1
}
