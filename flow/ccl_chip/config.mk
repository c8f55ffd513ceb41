# ============================================================================
# config.mk : ORFS settings of the chip top
# ============================================================================
export DESIGN_NAME     = ccl_chip
export DESIGN_NICKNAME = ccl_chip
export PLATFORM        = ihp-sg13g2

CHIP_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_ROOT      := $(abspath $(CHIP_FLOW_DIR)/../..)
CHIP_FLOW_LIB  := $(CHIP_ROOT)/flow/lib

# ============================================================================
# Libraries and corners
# ============================================================================
# Each labeler partition enters the top as a hardened block, with the LEF and
# the slow, typical and fast Liberty views that its own flow writes. The early variant
# runs before any view exists and reads no partition file but its RTL.
OBJECT_LABELER_VIEWS ?= $(CHIP_ROOT)/build/object_labeler/views
DEFECT_LABELER_VIEWS ?= $(CHIP_ROOT)/build/defect_labeler/views

ifneq ($(FLOW_VARIANT),early)
export ADDITIONAL_LEFS      = $(OBJECT_LABELER_VIEWS)/object_labeler.lef \
                              $(DEFECT_LABELER_VIEWS)/defect_labeler.lef
export ADDITIONAL_SLOW_LIBS = $(OBJECT_LABELER_VIEWS)/object_labeler_slow.lib \
                              $(DEFECT_LABELER_VIEWS)/defect_labeler_slow.lib
export ADDITIONAL_FAST_LIBS = $(OBJECT_LABELER_VIEWS)/object_labeler_fast.lib \
                              $(DEFECT_LABELER_VIEWS)/defect_labeler_fast.lib
export ADDITIONAL_TYP_LIBS  = $(OBJECT_LABELER_VIEWS)/object_labeler_typ.lib \
                              $(DEFECT_LABELER_VIEWS)/defect_labeler_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(CHIP_ROOT)/build/object_labeler/results/ihp-sg13g2/object_labeler/base/6_final.gds \
                              $(CHIP_ROOT)/build/defect_labeler/results/ihp-sg13g2/defect_labeler/base/6_final.gds
endif

# The pad ring comes from the kit here, in place of the platform's copies
# that it adds to every design with a footprint script.
include $(CHIP_FLOW_LIB)/kit.mk

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS      += $(KIT_IO_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export ADDITIONAL_GDS       += $(KIT_IO_GDS) $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_CELL_SLOW) $(ADDITIONAL_SLOW_LIBS) $(KIT_IO_SLOW)
export FAST_LIB_FILES  = $(KIT_CELL_FAST) $(ADDITIONAL_FAST_LIBS) $(KIT_IO_FAST)
export TYP_LIB_FILES   = $(KIT_CELL_TYP) $(ADDITIONAL_TYP_LIBS) $(KIT_IO_TYP)
export LIB_FILES       = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================
# The partitions are black boxes from their Liberty views, so their own RTL
# is left out. The files are those of the top and of each top-level unit.
CHIP_UNITS := pixel_input run_coder run_dispatch tree_manager rule_evaluator \
              event_output bist_controller spi_port register_file \
              reset_sync clock_mux sync_2ff
ifeq ($(origin CHIP_RTL), undefined)
CHIP_RTL   := $(sort $(addprefix $(CHIP_ROOT)/rtl/,labeler_pkg.sv ccl_pkg.sv ccl_chip.sv) \
                $(foreach unit,$(CHIP_UNITS), \
                  $(shell python3 $(CHIP_FLOW_LIB)/design_files.py $(unit) $(CHIP_ROOT)/rtl)))
endif

# Early variant without views: slang reads each partition's RTL for its port
# list and keeps the partition a black box. Slang still resolves every module
# inside it, so the SRAMs come in as Liberty cells.
ifeq ($(FLOW_VARIANT),early)
SRAM_LIB_DIR             := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHIP_RTL                 += $(shell python3 $(CHIP_FLOW_LIB)/design_files.py object_labeler $(CHIP_ROOT)/rtl) \
                            $(shell python3 $(CHIP_FLOW_LIB)/design_files.py defect_labeler $(CHIP_ROOT)/rtl)
CHIP_RTL                 := $(sort $(CHIP_RTL))
export SYNTH_BLACKBOXES     = object_labeler defect_labeler
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
endif

export VERILOG_FILES          = $(CHIP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(CHIP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8696
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# The units keep their hierarchy so that placement can be judged against the
# strips by instance name. Smaller modules are flattened into them.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL  = $(CHIP_FLOW_DIR)/synth_keep.tcl

# Pads are instantiated in the RTL and are never used as buffers.
export DONT_USE_CELLS    = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# ============================================================================
# Floorplan
# ============================================================================
# The core holds the three bands, 1480.32 um wide, the two defect levels'
# 589.68 um high and the object level's 684.18 um, stacked with 40 um
# channels and centred, with a west strip of 240 um and an east strip of
# 340 um. The core is 2060.64 x 2162.16 um and starts about 360 um inside
# the die: 140 um of bond pad and seal ring offset, 180 um of pad and 40 um
# for the core ring. Its corners lie on the 0.48 x 3.78 um site grid, and
# the die is 2781 x 2886 um (1.04:1).
export DIE_AREA            = 0 0 2781 2886
export CORE_AREA           = 360 362.88 2420.64 2525.04

export FOOTPRINT_TCL       = $(CHIP_FLOW_DIR)/pads.tcl
export MAKE_TRACKS         = $(CHIP_FLOW_LIB)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(CHIP_FLOW_DIR)/scan.tcl
export PDN_TCL             = $(CHIP_FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
# Timing-driven global placement stops on an assertion in the timer's
# required-time search once ECLK_DIV exists, so the placer runs on wire
# length and routability, and repair follows the clock tree.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(CHIP_FLOW_DIR)/place.tcl
export CHIP_SCAN_STITCH_TCL   = $(CHIP_FLOW_DIR)/scan_stitch.tcl
export CHIP_BAND_PINS_TCL     = $(CHIP_FLOW_DIR)/band_pins.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CHIP_FLOW_DIR)/band_clock_split.tcl
export POST_CTS_TCL           = $(CHIP_FLOW_DIR)/cts.tcl
export CHIP_GATE_CLOCK_TCL    = $(CHIP_FLOW_DIR)/gate_clock.tcl
export CHIP_BAND_CLOCK_TCL    = $(CHIP_FLOW_DIR)/band_clock.tcl
export CHIP_CLOCK_FANOUT_TCL  = $(CHIP_FLOW_DIR)/clock_fanout.tcl
export CHIP_PAD_DRIVERS_TCL   = $(CHIP_FLOW_DIR)/pad_drivers.tcl
export CHIP_SDC_FILE          = $(CHIP_FLOW_DIR)/flow.sdc
export CHIP_FUNC_SDC          = $(CHIP_FLOW_DIR)/func.sdc
export SKIP_REPORT_METRICS   ?= 1

# Setup read up to 0.9 ns and hold up to 0.3 ns worse at global route than
# after the tree, and repair at global route left hold misses that it could
# not mend. Both margins are taken up front at the tree instead.
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.3

# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# nominal rules, and found a 381 fF load on a 300 fF pin in top-17, so repair
# keeps 20% off the kit's slew and capacitance limits.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export FASTROUTE_TCL         = $(CHIP_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/grt.tcl

# Fillers are the plain fill cells. The kit's decap cells, placed as fillers
# after detailed routing, are not clean.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
