# ============================================================================
# scan.tcl : scan flip-flops in place of plain ones
# ============================================================================

# Flip-flops are replaced before the power grid is built, because
# scan_replace stops on a database that already holds the grid.
scan_replace

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Every scan flip-flop takes its enable from the SCAN_EN pad. Clock gates
# also have an SCE pin, which the RTL ties to test mode, so only cells with a
# scan data pin are connected here.
set block  [ord::get_db_block]
set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$enable eq "NULL"} {
  error "scan: the SCAN_EN pad drives no net"
}

set count 0
foreach inst [$block getInsts] {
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
puts "scan: $count flip-flops on [$enable getName]"
