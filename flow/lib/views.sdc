# ============================================================================
# views.sdc : band clock for its timing views
# ============================================================================

# The views carry no driving cell, load, port delay or case analysis. A
# driving cell on clk would be counted into every arc, and the scan and BIST
# ports must keep their arcs for the top's shift and mbist modes.
create_clock -name CLK -period 8.696 [get_ports clk]
set_propagated_clock [get_clocks CLK]
