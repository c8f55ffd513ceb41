# ============================================================================
# synth_keep.tcl : unit hierarchy kept through synthesis
# ============================================================================

# Slang names each module after its instance path, for example
# pixel_input$ccl_chip.u_pixel_input, so a unit is found by its prefix.
foreach unit {
  pixel_input run_coder run_dispatch tree_manager rule_evaluator
  event_output bist_controller spi_port register_file
} {
  select -assert-min 1 "${unit}\$*"
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
