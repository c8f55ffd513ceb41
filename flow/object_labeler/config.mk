# ============================================================================
# config.mk : ORFS settings of the object_labeler partition
# ============================================================================
export DESIGN_NAME     = object_labeler
export DESIGN_NICKNAME = object_labeler
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR       := $(PROJECT_ROOT)/flow/object_labeler
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib

# ============================================================================
# Libraries and corners
# ============================================================================
include $(FLOW_LIB)/kit.mk

SRAM_DIR = $(KIT_SRAM)
SRAMS    = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_CELL_SLOW) \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(KIT_CELL_FAST) \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(KIT_CELL_TYP) \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES          = $(shell python3 $(FLOW_LIB)/design_files.py object_labeler $(PROJECT_ROOT)/rtl)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(LEVEL_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8696
export ABC_AREA               = 1

# ============================================================================
# Floorplan
# ============================================================================
# A band of 3084 sites by 200 rows, so core and die coincide on the row grid.
# The object level's tree operations, late retires and label probes need 44
# rows more than a defect band to sit near 55% of the area beside the macros,
# and its close ports 10 um more room on the east side.
export BAND_WIDTH       = 1480.32
export BAND_HEIGHT      = 756.00
export DIE_AREA         = 0 0 $(BAND_WIDTH) $(BAND_HEIGHT)
export CORE_AREA        = $(DIE_AREA)
export BAND_WEST_GAP    = 10.0
export BAND_EAST_GAP    = 50.0
export BAND_MACRO_HALO  = 10.0
export BAND_MOUTH       = 15.0
export BAND_RUN_BUFFER  = RM_IHPSG13_2P_512x32*
export BAND_NODE_TABLE  = RM_IHPSG13_2P_256x32*
export BAND_WEST_PORTS  = run_*
export BAND_EAST_PORTS  = close_* prog_* fold_* rec_* stat_* bist_*
export BAND_NORTH_PORTS = clk rst_n test_mode scan_en scan_in*
export BAND_SOUTH_PORTS = scan_out*

export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(FLOW_LIB)/band_floorplan.tcl
export MACRO_PLACE_HALO      = $(BAND_MACRO_HALO) $(BAND_MACRO_HALO)
export MAKE_TRACKS           = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_LIB)/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export REMOVE_ABC_BUFFERS    = 1
export POST_FLOORPLAN_TCL    = $(FLOW_LIB)/scan_replace.tcl
export SCAN_CHAINS           = 4
export PDN_TCL               = $(FLOW_LIB)/band_pdn.tcl
export TAPCELL_TCL           = $(FLOW_LIB)/band_rows.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/check_placed.tcl

# Sign-off extracts the slow corner with 12% more capacitance than the flow
# estimates, and with margins of 20% the SRAM data pins still read 4% over
# their limits (0.595 ns slew at DIN, 64 fF at DOUT). Repair keeps 35% below
# the slew limits and 30% below the capacitance limits.
export CAP_MARGIN            = 30
export SLEW_MARGIN           = 35

# ============================================================================
# Clock tree and repair
# ============================================================================
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_LIB)/macro_clock_split.tcl
export POST_CTS_TCL           = $(FLOW_LIB)/band_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05
# Sign-off reads setup 0.35 to 0.6 ns worse than the flow's estimates (0.60
# ns in the band of 181 rows: +0.559 ns after repair at global route, -0.044
# ns at sign-off, through two _1 drivers of 111 and 174 fF), so setup is
# repaired to 0.75 ns above zero.
export SETUP_SLACK_MARGIN     = 0.75

# ============================================================================
# Routing
# ============================================================================
# Fillers are the plain fill cells. The kit's decap cells, placed as fillers
# after detailed routing, are not clean.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/band_diodes.tcl

# ============================================================================
# Checks
# ============================================================================
export BAND_UTILIZATION = 50 60
