# ============================================================================
# scan_replace.tcl : scan flip-flops and their enable
# ============================================================================

# scan_replace fails on IHP once the power grid exists, so it runs here at
# the end of the floorplan step, before pdngen.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

set count 0
foreach inst [$block getInsts] {
  # Clock gates also have an SCE pin, which the RTL ties to test_mode.
  set select [$inst findITerm SCE]
  if {$select eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  $select connect $enable
  incr count
}
if {$count == 0} {
  error "scan: no scan flip-flops after scan_replace"
}
puts "scan: $count flip-flops on scan_en"
