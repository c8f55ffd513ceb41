# ============================================================================
# pdn.tcl : power grid of the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core ring and straps
# ----------------------------------------------------------------------------
# The ring takes the core supply pads on TopMetal1 and TopMetal2. TopMetal2
# straps cross the whole core, bands included, and TopMetal1 straps feed the
# Metal1 rails in the strips and channels. The ring's two 12 um conductors
# lie 5 um apart, the kit's recommended least space beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um (rule TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths 12.0 -spacings 5.0 -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 \
  -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partition bands
# ----------------------------------------------------------------------------
# Each partition brings its supply as TopMetal1 straps. The core grid's
# TopMetal2 straps cross them and are joined by vias only.
define_pdn_grid -name band_grid -macro -cells {object_labeler defect_labeler} \
  -grid_over_boundary -halo 2.0

add_pdn_connect -grid band_grid -layers {TopMetal1 TopMetal2}
