# ============================================================================
# band_rows.tcl : rows of the channel only
# ============================================================================

# Rows in the slivers beside the macros lie under hard keep-outs and would
# get no TopMetal1 strap, so rows narrower than 40 um are removed.
cut_rows -row_min_width 40 -halo_width_x $::env(BAND_MACRO_HALO) -halo_width_y $::env(BAND_MACRO_HALO)
