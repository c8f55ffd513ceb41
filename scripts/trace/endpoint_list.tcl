# ============================================================================
# endpoint_list.tcl : every timed endpoint of one mode, for comparing runs
# ============================================================================
# Run as: openroad -no_init -exit scripts/trace/endpoint_list.tcl with LIBS
# (slow corner Liberty files), DB (a placed or routed database), SDC (the
# mode's constraints) and OUT. Each line of OUT is a side, an endpoint pin,
# its clock and its check; the counts go to the log.

foreach name {LIBS DB SDC OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL endpoint_list: $name is not set"
    exit 1
  }
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DB)
read_sdc $::env(SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set handle [open $::env(OUT) w]
foreach side {max min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
    puts $handle "$side [get_full_name [$end pin]] $clock [$end check_role]"
    incr count
  }
  puts "endpoint_list: $side $count endpoints"
}

# Unconstrained endpoints are listed too, and must be none.
set unconstrained 0
foreach end [find_timing_paths -path_delay max -unconstrained -group_path_count 100000000 -endpoint_path_count 1] {
  if {[$end is_unconstrained]} {
    puts $handle "unconstrained [get_full_name [$end pin]]"
    incr unconstrained
  }
}
close $handle
puts "endpoint_list: $unconstrained unconstrained endpoints"
