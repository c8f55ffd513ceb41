# ============================================================================
# pads.tcl : pad ring of the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The pad rows start 140 um inside the die edge: 70 um for the bond pads and
# 70 um kept for the seal ring.
set pad_depth   180
set ring_offset [expr {70 + 70}]

make_fake_io_site -name IOLibSite  -width 1          -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# ----------------------------------------------------------------------------
# Signal and supply pads
# ----------------------------------------------------------------------------
# West, south to north. PCLK sits at the middle between the core supplies,
# with LVAL next to it and the pixel bits on either side.
place_pads -row IO_WEST {
  u_pad_iovdd_west
  u_pad_d0 u_pad_d1 u_pad_d2 u_pad_d3
  u_pad_vdd_west
  u_pad_pclk
  u_pad_vss_west
  u_pad_lval
  u_pad_d4 u_pad_d5 u_pad_d6 u_pad_d7
  u_pad_iovss_west
}

# East, south to north. ECLK sits at the middle, ESTB next to it, so that the
# event outputs on either side see the same ring and supply distance.
place_pads -row IO_EAST {
  u_pad_ed0 u_pad_ed1 u_pad_ed2
  u_pad_iovdd_east
  u_pad_ed3 u_pad_ed4 u_pad_ed5
  u_pad_vdd_east
  u_pad_eclk
  u_pad_vss_east
  u_pad_estb
  u_pad_ed6 u_pad_ed7 u_pad_ed8
  u_pad_iovss_east
  u_pad_ed9 u_pad_ed10 u_pad_ed11
}

# North, west to east. CLK is close to the middle of the die, and the SPI
# pads lie towards the north-east corner where the register file sits.
place_pads -row IO_NORTH {
  u_pad_iovdd_north
  u_pad_rstn
  u_pad_iovss_north
  u_pad_vdd_north
  u_pad_clk
  u_pad_vss_north
  u_pad_sck u_pad_csn u_pad_mosi u_pad_miso
  u_pad_irq
}

# South, west to east. Chains enter on the west half and leave on the east.
place_pads -row IO_SOUTH {
  u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
  u_pad_vdd_south
  u_pad_test_mode
  u_pad_scan_en
  u_pad_vss_south
  u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
}

# ----------------------------------------------------------------------------
# Corners and fillers
# ----------------------------------------------------------------------------
place_corners sg13g2_Corner

# Every gap gets I/O fillers, so no two pads abut. Some supply pads break the
# kit's rules where they touch another pad.
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads

remove_io_rows

# The ring is final, so nothing after this step moves a pad, filler or bond
# pad.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "COVER"} {
    $inst setPlacementStatus LOCKED
  }
}
