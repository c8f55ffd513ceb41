# ============================================================================
# band_pdn.tcl : power grid of a labeler band
# ============================================================================

# ---- Supplies --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Band grid -------------------------------------------------------------

# Metal1 rails feed the cells and TopMetal1 straps join them. The TopMetal1
# straps are also the band's supply pins for the top's macro grid.
define_pdn_grid -name band -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid band -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid band -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid band -layers {Metal1 TopMetal1}

# ---- SRAM grid -------------------------------------------------------------

# Metal5 straps cross each SRAM's Metal4 supply stripes (VDD!, VDDARRAY!,
# VSS!) and reach the TopMetal1 straps. They stay over the macros because
# Metal5 runs parallel to the Metal1 rails, so in the channel it would join
# nothing and pdngen cannot close the rail channels around it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 18.90 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
