# ============================================================================
# synth_keep.tcl : unit hierarchy kept through synthesis
# ============================================================================

# Slang names each module after its instance path, for example
# pixel_input$ccl_chip.u_pixel_input, so a unit is found by its prefix.
foreach unit {
  pixel_input run_coder run_dispatch tree_manager rule_evaluator
  event_output event_output_select bist_controller spi_port register_file
} {
  select -assert-min 1 "${unit}\$*"
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# In the early variant the partitions are black boxes from their RTL. They
# carry no Liberty area, which the hierarchy pass needs as a cost. Slang also
# copies their local parameters onto each instance, which the timer's netlist
# reader rejects, so those are removed.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach partition $::env(SYNTH_BLACKBOXES) {
    select -assert-mod-count 1 "=$partition"
    setattr -mod -set gate_cost_equivalent 1 "=$partition"

    set header [tee -q -s result.string dump -m -n "=$partition"]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $header] {
      setparam -unset $name "t:$partition"
    }
  }
}
