# ============================================================================
# kit.mk : the kit's views that every level reads
# ============================================================================
# Every view comes from the kit's own copy in PDK_ROOT (standard cells at
# revision 0.1.4). The flow platform keeps older copies (0.1.3), which read
# about 3% less cell delay at the slow corner. Only the bond pad has no copy
# in the kit and is taken from the platform.
KIT_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL = $(KIT_REF)/sg13g2_stdcell
KIT_IO   = $(KIT_REF)/sg13g2_io
KIT_SRAM = $(KIT_REF)/sg13g2_sram

export TECH_LEF = $(KIT_CELL)/lef/sg13g2_tech.lef
export SC_LEF   = $(KIT_CELL)/lef/sg13g2_stdcell.lef

# Standard cells by corner
KIT_CELL_SLOW = $(KIT_CELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_TYP  = $(KIT_CELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_FAST = $(KIT_CELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Pad ring
KIT_IO_LEF  = $(KIT_IO)/lef/sg13g2_io.lef
KIT_IO_GDS  = $(KIT_IO)/gds/sg13g2_io.gds
KIT_IO_SLOW = $(KIT_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_IO_TYP  = $(KIT_IO)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
KIT_IO_FAST = $(KIT_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

export GDS_FILES = $(KIT_CELL)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
