# ============================================================================
# flow.sdc : functional constraints as the flow repairs against them
# ============================================================================

source flow/ccl_chip/func.sdc

# The flow repairs with SCAN_EN left free, so that hold repair also covers
# each scan flip-flop's path from its neighbour in the chain.
unset_case_analysis [get_ports SCAN_EN]
# TEST_MODE is left free as well. As a constant it was never buffered, and
# its pad drove every test enable and bypass directly with a 4.4 ns slew at
# the slow corner (top-17). The clock muxes keep their test inputs cut.
unset_case_analysis [get_ports TEST_MODE]

# With the slow and fast corners loaded together, the forwarded ECLK takes
# the fast latency against slow data and the event outputs read about 3 ns
# short, which stalls setup repair. The flow leaves them out, and they are
# timed one corner at a time by timing.tcl and at sign-off by func.sdc.
set_false_path -to [get_ports {ED[*] ESTB}]

# In test mode the reset synchronizers are bypassed, and RSTN drives every
# reset tree directly within the 8.696 ns bound of the shift constraints.
# The flow repairs with test mode off, where those trees hang off the
# synchronizers, so it holds each tree to 5 ns here to leave room for the
# path from the RSTN pad to the bypass. The SPI port's reset_seen flag is
# cleared from CSN, not from a synchronizer, and is left out: the scan swap
# replaces every other cell here, and write_sdc then keeps the exception on
# that pin alone with an empty -from, which no later stage can read.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells *_reset.stage_last*] \
  -to [get_pins -hierarchical */RESET_B -filter "full_name !~ u_spi_port/u_reset_seen/*"]

# In test mode the PCLK and SCK domains take CLK through the test clock
# muxes, balanced to the CLK tree only within about 0.15 ns
# (gate_clock.tcl), so the crossings from CLK into them become hold paths in
# shift. The flow gives each of them 2 ns of data delay from its launching
# clock pin, which their synchronizers and the 8.696 ns crossing bound leave
# room for.
unset_path_exceptions -hold -from [get_clocks CLK] -to [get_clocks {PCLK SCK}]
set_min_delay 2.0 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks {PCLK SCK}]
