# ============================================================================
# rules.mk : the project's own checks beside signoff
# ============================================================================
# Included by the Makefile, or run alone with make -f scripts/rules.mk. Every
# check prints PASS or FAIL with its figure and exits non-zero on a failure.

BUILD     ?= build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

own_make     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_BUILD    ?= $(BUILD)/scripts
own_levels   := object_labeler defect_labeler
own_kit       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
own_results   = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# ============================================================================
# Inputs
# ============================================================================
# Netlists and parasitics come from each level's signoff run, in
# build/signoff/LEVEL, or from the folder that SIGNOFF_OUT_LEVEL names.
# CHIP_NETLIST, CHIP_SPEF_slow and _fast, CHIP_DB and CHIP_FLOORPLAN_DB can
# point the chip checks at a top that signoff has not run on yet.
SLOW_CORNER ?= slow_1p08V_125C
FAST_CORNER ?= fast_1p32V_m40C

own_signoff = $(or $(SIGNOFF_OUT_$(1)),$(BUILD)/signoff/$(1))
own_netlist = $(call own_signoff,$(1))/layout/final.v
own_spef    = $(call own_signoff,$(1))/parasitics/$(2).spef

CHIP_NETLIST      ?= $(call own_netlist,ccl_chip)
CHIP_SPEF_slow    ?= $(call own_spef,ccl_chip,$(SLOW_CORNER))
CHIP_SPEF_fast    ?= $(call own_spef,ccl_chip,$(FAST_CORNER))
CHIP_DB           ?= $(BUILD)/ccl_chip/results/ihp-sg13g2/ccl_chip/eco/6_final.odb
CHIP_DEF          ?= $(BUILD)/ccl_chip/results/ihp-sg13g2/ccl_chip/eco/6_final.def
CHIP_GDS          ?= $(BUILD)/ccl_chip/results/ihp-sg13g2/ccl_chip/eco/6_sealed.gds
CHIP_FLOORPLAN_DB ?= $(call own_results,ccl_chip)/2_floorplan.odb
CHIP_CURRENTS     ?= VDD=$(call own_signoff,ccl_chip)/ir/VDD.current.csv \
                     VSS=$(call own_signoff,ccl_chip)/ir/VSS.current.csv \
                     IOVDD=$(IO_CURRENT_A) IOVSS=$(IO_CURRENT_A)

# signoff solves the core supplies alone. The I/O supplies carry the output
# pads' current into the board's 10 pF: ECLK toggling at 57.5 MHz (1.9 mA),
# ED and ESTB changing once an ECLK period (13 x 0.95 mA) and MISO at 12.5 MHz
# (0.2 mA) at 3.3 V give 14.4 mA, taken as 15 mA shared by the three pads.
IO_CURRENT_A ?= 0.015

chip_netlists = $(CHIP_NETLIST) $(foreach level,$(own_levels),$(call own_netlist,$(level)))
band_spef     = u_object=$(call own_spef,object_labeler,$(1)) \
                u_defect=$(call own_spef,defect_labeler,$(1)) \
                u_severe=$(call own_spef,defect_labeler,$(1))

sram_slow     = $(foreach size,512x32 256x32,$(own_kit)/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
# Standard cells as the flow and signoff read them (the kit's copy)
liberty_slow  = $(own_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(sram_slow)
io_slow       = $(own_kit)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# ============================================================================
# All checks
# ============================================================================
# own-checks runs every check even when one fails, and ends with a table of
# the verdicts. Each check can also be made alone.
OWN_CHECKS := xprop pin-bench \
              $(addprefix scan-shift-,$(own_levels) ccl_chip) scan-balance \
              target-utilization target-aspect-ratio \
              $(addprefix target-clock-lead-,$(own_levels) ccl_chip) \
              target-pad-current target-top-layer partition-gds flat-timing \
              $(addprefix antenna-strict-,$(own_levels) ccl_chip) \
              $(addprefix drc-recommended-,$(own_levels) ccl_chip)
OWN_SELFTESTS := xprop-selftest pin-bench-selftest scan-shift-selftest scan-balance-selftest \
                 target-utilization-selftest target-aspect-ratio-selftest \
                 target-clock-lead-selftest target-pad-current-selftest \
                 target-top-layer-selftest partition-gds-selftest flat-timing-selftest \
                 antenna-strict-selftest drc-recommended-selftest

own_steps     := $(OWN_BUILD)/steps
own_selfsteps := $(OWN_BUILD)/selftest_steps

.PHONY: own-checks own-selftests
own-checks:
	@rm -rf $(own_steps)
	@for check in $(OWN_CHECKS); do \
	  scripts/steps/step.sh $(own_steps) $$check $(own_make) $$check; \
	done
	@scripts/steps/summary.sh $(own_steps) $(OWN_CHECKS)

own-selftests:
	@rm -rf $(own_selfsteps)
	@for test in $(OWN_SELFTESTS); do \
	  scripts/steps/step.sh $(own_selfsteps) $$test $(own_make) $$test; \
	done
	@scripts/steps/summary.sh $(own_selfsteps) $(OWN_SELFTESTS)

# ============================================================================
# X propagation after reset (RTL)
# ============================================================================

.PHONY: xprop xprop-selftest
xprop:
	scripts/xprop/run.sh rtl $(OWN_BUILD)/xprop

# The ECLK divider of a scratch copy keeps its value through reset, so ECLK
# stays unknown and the check must fail on it.
xprop_scratch := $(OWN_BUILD)/xprop_selftest
xprop-selftest:
	rm -rf $(xprop_scratch)
	mkdir -p $(xprop_scratch)/rtl
	cp rtl/*.sv $(xprop_scratch)/rtl/
	sed -i "s/divider <= 1'b0;/divider <= divider;/" $(xprop_scratch)/rtl/event_output.sv
	! cmp -s rtl/event_output.sv $(xprop_scratch)/rtl/event_output.sv
	if scripts/xprop/run.sh $(xprop_scratch)/rtl $(xprop_scratch) > $(xprop_scratch)/run.log 2>&1; then \
	  echo "FAIL xprop-selftest: the check passed a divider without reset"; exit 1; fi
	grep -q "^xprop: ECLK unknown" $(xprop_scratch)/run.log
	grep "^FAIL xprop" $(xprop_scratch)/run.log
	@echo "PASS xprop_selftest: the check fails on the divider without reset"

# ============================================================================
# Pin testbench, every run (RTL)
# ============================================================================
# signoff's bench check runs the pin testbench's passing runs as an extra
# bench. This target runs all of them, the dense texture runs included.

.PHONY: pin-bench pin-bench-selftest
pin-bench:
	PIN_OUT=$(OWN_BUILD)/pin_bench tests/unit/control/pin_tb.sh rtl

# A scratch copy releases the SPI frame logic with RSTN again, so the frame
# that RSTN cut writes its tail and spi_rstn must fail.
pin_scratch := $(OWN_BUILD)/pin_bench_selftest
pin-bench-selftest:
	rm -rf $(pin_scratch)
	mkdir -p $(pin_scratch)/rtl
	cp rtl/*.sv $(pin_scratch)/rtl/
	sed -i 's/: ~(csn | reset_seen);/: pin_reset_n \& ~csn;/' $(pin_scratch)/rtl/spi_port.sv
	! cmp -s rtl/spi_port.sv $(pin_scratch)/rtl/spi_port.sv
	if PIN_OUT=$(pin_scratch) tests/unit/control/pin_tb.sh $(pin_scratch)/rtl test=spi_rstn > $(pin_scratch)/run.log 2>&1; then \
	  echo "FAIL pin-bench-selftest: spi_rstn passed with the frame released by RSTN"; exit 1; fi
	grep -q "address 08 reads 0155" $(pin_scratch)/test_spi_rstn.log
	@echo "PASS pin-bench-selftest: spi_rstn fails on the frame released by RSTN"

# ============================================================================
# Scan shift through every chain (final netlists)
# ============================================================================

.PHONY: scan-shift scan-shift-ccl_chip scan-shift-selftest
scan-shift: $(addprefix scan-shift-,$(own_levels) ccl_chip)

define own_scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	scripts/scan_shift/run.sh $(1) $(OWN_BUILD)/scan_shift/$(1) $(call own_netlist,$(1))
endef
$(foreach level,$(own_levels),$(eval $(call own_scan_rules,$(level))))

# Chip chain k runs through the top's segment k and segment k of each band.
scan-shift-ccl_chip:
	scripts/scan_shift/run.sh ccl_chip $(OWN_BUILD)/scan_shift/ccl_chip $(chip_netlists)

# The scan enable of one scan flip-flop in a copy of the object band's
# netlist is tied low, so its chain captures functional data and must fail.
scan_scratch := $(OWN_BUILD)/scan_shift_selftest
scan-shift-selftest:
	rm -rf $(scan_scratch)
	mkdir -p $(scan_scratch)
	awk '/^ *sg13g2_/ { flop = ($$1 ~ /^sg13g2_sdf/) } \
	     flop && !done && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done = 1 } { print }' \
	  $(call own_netlist,object_labeler) > $(scan_scratch)/broken.v
	! cmp -s $(call own_netlist,object_labeler) $(scan_scratch)/broken.v
	if scripts/scan_shift/run.sh object_labeler $(scan_scratch) $(scan_scratch)/broken.v \
	     > $(scan_scratch)/run.log 2>&1; then \
	  echo "FAIL scan-shift-selftest: the check passed a broken chain"; exit 1; fi
	grep "^FAIL scan_shift: [0-9]* faults in" $(scan_scratch)/run.log
	@echo "PASS scan_shift_selftest: the check fails on the broken chain"

# ============================================================================
# Targets that signoff does not measure
# ============================================================================
# The limits are the specification's: core utilization 52% at the start,
# aspect ratio 1.3:1, chip chains within 2% of each other, SRAM clock lead
# 0.9 to 1.1 ns at the slow corner, supply pads within their DC
# electromigration limits.

.PHONY: scan-balance target-utilization target-aspect-ratio target-clock-lead target-pad-current

# The chains are traced afresh from the netlists, so the table is never
# older than they are.
scan-balance:
	scripts/scan_shift/run.sh --trace-only ccl_chip $(OWN_BUILD)/scan_balance $(chip_netlists)
	$(PYTHON) scripts/targets/scan_balance.py $(OWN_BUILD)/scan_balance/chains.txt --chains 4 --limit-pct 2

# Utilization is taken at the floorplan, with the scan flip-flops in place
# and before the tree and repair buffers, since the limit is the starting one.
target-utilization:
	TARGET_TOP_DB=$(CHIP_FLOORPLAN_DB) \
	TARGET_LEVEL_DBS="$(foreach level,$(own_levels),$(call own_results,$(level))/2_floorplan.odb)" \
	TARGET_LIMIT_PCT=52 \
	  openroad -no_init -exit scripts/targets/utilization.tcl

target-aspect-ratio:
	TARGET_TOP_DB=$(CHIP_DB) TARGET_LIMIT=1.3 \
	  openroad -no_init -exit scripts/targets/aspect_ratio.tcl

define own_lead_rules
.PHONY: target-clock-lead-$(1)
target-clock-lead-$(1):
	LEAD_TOP=$(1) LEAD_NETLISTS="$(call own_netlist,$(1))" \
	LEAD_SPEF="$(call own_spef,$(1),$(SLOW_CORNER))" LEAD_SDC=flow/$(1)/func.sdc \
	LEAD_LIBERTY="$(liberty_slow)" LEAD_CLOCK=CLK LEAD_RANGE_NS="0.9 1.1" \
	LEAD_WORK=$(OWN_BUILD)/clock_lead/$(1) \
	  sta -no_init -exit scripts/targets/clock_lead.tcl
endef
$(foreach level,$(own_levels),$(eval $(call own_lead_rules,$(level))))

# Across the hierarchy the bands' SRAM clock pins are measured against the
# register leaves of the top and of all three bands together.
.PHONY: target-clock-lead-ccl_chip
target-clock-lead-ccl_chip:
	LEAD_TOP=ccl_chip LEAD_NETLISTS="$(chip_netlists)" \
	LEAD_SPEF="$(CHIP_SPEF_slow) $(call band_spef,$(SLOW_CORNER))" LEAD_SDC=flow/ccl_chip/func.sdc \
	LEAD_LIBERTY="$(liberty_slow) $(io_slow)" LEAD_CLOCK=CLK LEAD_RANGE_NS="0.9 1.1" \
	LEAD_WORK=$(OWN_BUILD)/clock_lead/ccl_chip \
	  sta -no_init -exit scripts/targets/clock_lead.tcl

target-clock-lead: $(addprefix target-clock-lead-,$(own_levels) ccl_chip)

target-pad-current:
	PAD_TOP_DB=$(CHIP_DB) PAD_TECH_LEF=$(own_kit)/sg13g2_stdcell/lef/sg13g2_tech.lef PAD_CURRENTS="$(CHIP_CURRENTS)" \
	  openroad -no_init -exit scripts/targets/pad_current.tcl

# signoff's routing check counts the chip's ports, which are bond pads on
# TopMetal2, so the top's signal wiring is held to Metal5 here as well.
.PHONY: target-top-layer
target-top-layer:
	$(PYTHON) scripts/targets/top_layer.py $(CHIP_DEF) --above TopMetal1 TopMetal2 --limit Metal5

# signoff's DRC of the top keeps a partition's metal but not its vias, and
# its rules then mark the stubs left over. Each partition in the chip's GDS is
# held here to the GDS that its own signoff run passed DRC on.
partition_gds_args = $(foreach level,$(own_levels),\
                       $(level)=$(call own_results,$(level))/6_final.gds=$(call own_signoff,$(level))/report.json)

.PHONY: partition-gds
partition-gds:
	$(PYTHON) scripts/targets/partition_gds.py $(CHIP_GDS) $(partition_gds_args)

# ---- Self-tests ------------------------------------------------------------------

.PHONY: scan-balance-selftest target-utilization-selftest target-aspect-ratio-selftest \
        target-clock-lead-selftest target-pad-current-selftest

# Chains of 2,400 and 2,350 flip-flops are 2.1% apart. Equal chains with an
# unread length must fail as well.
balance_scratch := $(OWN_BUILD)/scan_balance_selftest
scan-balance-selftest:
	rm -rf $(balance_scratch)
	mkdir -p $(balance_scratch)
	printf 'chain  scan_in  scan_out  length  inversions\n0 SCAN_IN[0] SCAN_OUT[0] 2400 0\n1 SCAN_IN[1] SCAN_OUT[1] 2400 0\n2 SCAN_IN[2] SCAN_OUT[2] 2400 0\n3 SCAN_IN[3] SCAN_OUT[3] 2350 0\n' \
	  > $(balance_scratch)/spread.txt
	sed 's/ 2350 0/ 2,400 0/' $(balance_scratch)/spread.txt > $(balance_scratch)/unread.txt
	for table in spread unread; do \
	  if $(PYTHON) scripts/targets/scan_balance.py $(balance_scratch)/$$table.txt --chains 4 --limit-pct 2 \
	       > $(balance_scratch)/$$table.log 2>&1; then \
	    echo "FAIL scan-balance-selftest: the check passed $$table.txt"; exit 1; fi; \
	done
	grep "^FAIL scan_balance: 2.13% between" $(balance_scratch)/spread.log
	grep "^FAIL scan_balance: .*unparsed line" $(balance_scratch)/unread.log
	@echo "PASS scan_balance_selftest: the check fails on chains 2.1% apart and on an unread line"

# The top's core cut to 90% in each direction holds the same cells at about
# 64%, and its die stretched to 1.5 times its height breaks 1.3:1.
shape_scratch := $(OWN_BUILD)/target_selftest
target-utilization-selftest:
	mkdir -p $(shape_scratch)
	RESHAPE_DB=$(CHIP_FLOORPLAN_DB) RESHAPE_OUT=$(shape_scratch)/small_core.odb RESHAPE_AREA=core RESHAPE_SCALE="0.9 0.9" \
	  openroad -no_init -exit scripts/targets/reshape.tcl > $(shape_scratch)/small_core.log 2>&1
	if $(own_make) target-utilization CHIP_FLOORPLAN_DB=$(shape_scratch)/small_core.odb \
	     > $(shape_scratch)/utilization.log 2>&1; then \
	  echo "FAIL target-utilization-selftest: the check passed a small core"; exit 1; fi
	grep "^FAIL utilization" $(shape_scratch)/utilization.log
	@echo "PASS utilization_selftest: the check fails on a core cut to 90% in each direction"

target-aspect-ratio-selftest:
	mkdir -p $(shape_scratch)
	RESHAPE_DB=$(CHIP_DB) RESHAPE_OUT=$(shape_scratch)/tall_die.odb RESHAPE_AREA=die RESHAPE_SCALE="1.0 1.5" \
	  openroad -no_init -exit scripts/targets/reshape.tcl > $(shape_scratch)/tall_die.log 2>&1
	if $(own_make) target-aspect-ratio CHIP_DB=$(shape_scratch)/tall_die.odb \
	     > $(shape_scratch)/aspect.log 2>&1; then \
	  echo "FAIL target-aspect-ratio-selftest: the check passed a tall die"; exit 1; fi
	grep "^FAIL aspect_ratio" $(shape_scratch)/aspect.log
	@echo "PASS aspect_ratio_selftest: the check fails on a die 1.5 times as tall"

# A delay cell in place of the buffer at the root of one macro clock leaf of
# the defect band, whose leads pass, makes that macro's clock late, so its
# lead must fall out of range. A missing netlist must fail as well.
lead_scratch := $(OWN_BUILD)/clock_lead_selftest
target-clock-lead-selftest:
	rm -rf $(lead_scratch)
	mkdir -p $(lead_scratch)
	sed 's/^ *sg13g2_buf_[0-9]* macro_clock_leaf_0 / sg13g2_dlygate4sd3_1 macro_clock_leaf_0 /' \
	  $(call own_netlist,defect_labeler) > $(lead_scratch)/late.v
	! cmp -s $(call own_netlist,defect_labeler) $(lead_scratch)/late.v
	if $(own_make) target-clock-lead-defect_labeler SIGNOFF_OUT_defect_labeler=$(lead_scratch)/signoff \
	     > $(lead_scratch)/missing.log 2>&1; then \
	  echo "FAIL target-clock-lead-selftest: the check passed without a netlist"; exit 1; fi
	grep "^FAIL clock_lead: .* is missing" $(lead_scratch)/missing.log
	if LEAD_TOP=defect_labeler LEAD_NETLISTS=$(lead_scratch)/late.v \
	   LEAD_SPEF="$(call own_spef,defect_labeler,$(SLOW_CORNER))" LEAD_SDC=flow/defect_labeler/func.sdc \
	   LEAD_LIBERTY="$(liberty_slow)" LEAD_CLOCK=CLK LEAD_RANGE_NS="0.9 1.1" LEAD_WORK=$(lead_scratch) \
	     sta -no_init -exit scripts/targets/clock_lead.tcl > $(lead_scratch)/late.log 2>&1; then \
	  echo "FAIL target-clock-lead-selftest: the check passed a late macro clock"; exit 1; fi
	grep "^FAIL clock_lead: .* (4 of 16 out of range" $(lead_scratch)/late.log
	@echo "PASS clock_lead_selftest: the check fails on a late macro clock and on a missing netlist"

# A current file with an unread line, and a total of 20 A shared by the VDD
# pads, must both fail.
pad_scratch := $(OWN_BUILD)/pad_current_selftest
pad_header  := Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
target-pad-current-selftest:
	rm -rf $(pad_scratch)
	mkdir -p $(pad_scratch)
	printf '%s\nTopMetal2,100.0,100.0,TopMetal2,120.0,100.0,1.5e-3\nTopMetal2,100.0,100.0,TopMetal2\n' "$(pad_header)" \
	  > $(pad_scratch)/unread.csv
	if $(own_make) target-pad-current CHIP_CURRENTS="VDD=$(pad_scratch)/unread.csv VSS=0.01 IOVDD=0.01 IOVSS=0.01" \
	     > $(pad_scratch)/unread.log 2>&1; then \
	  echo "FAIL target-pad-current-selftest: the check passed an unread line"; exit 1; fi
	grep "^FAIL pad_current: .*unparsed line" $(pad_scratch)/unread.log
	if $(own_make) target-pad-current CHIP_CURRENTS="VDD=20 VSS=0.01 IOVDD=0.01 IOVSS=0.01" > $(pad_scratch)/over.log 2>&1; then \
	  echo "FAIL target-pad-current-selftest: the check passed 20 A"; exit 1; fi
	grep "over its limit" $(pad_scratch)/over.log
	grep "^FAIL pad_current" $(pad_scratch)/over.log
	@echo "PASS pad_current_selftest: the check fails on an unread line and on 20 A"

# One signal net's route continued on TopMetal2, and a DEF cut off before
# its nets, must both fail.
top_layer_scratch := $(OWN_BUILD)/top_layer_selftest
target-top-layer-selftest:
	rm -rf $(top_layer_scratch)
	mkdir -p $(top_layer_scratch)
	awk '/^NETS / { nets = 1 } nets && !done && /\+ ROUTED / { print; print "      NEW TopMetal2 ( 0 0 ) ( 1000 * )"; done = 1; next } { print }' \
	  $(CHIP_DEF) > $(top_layer_scratch)/raised.def
	! cmp -s $(CHIP_DEF) $(top_layer_scratch)/raised.def
	sed '/^NETS /,$$d' $(CHIP_DEF) > $(top_layer_scratch)/cut.def
	for def in raised cut; do \
	  if $(PYTHON) scripts/targets/top_layer.py $(top_layer_scratch)/$$def.def --above TopMetal1 TopMetal2 --limit Metal5 \
	       > $(top_layer_scratch)/$$def.log 2>&1; then \
	    echo "FAIL target-top-layer-selftest: the check passed $$def.def"; exit 1; fi; \
	done
	grep "^FAIL top_layer: 1 of .* (TopMetal2)" $(top_layer_scratch)/raised.log
	grep "^FAIL top_layer: no NETS section" $(top_layer_scratch)/cut.log
	@echo "PASS top_layer_selftest: the check fails on a net raised to TopMetal2 and on a DEF without nets"

# A chip that places object_labeler's GDS as it is must pass. One Metal2
# shape taken out of it, a report whose drc failed and a GDS that its report
# did not sign off must each fail.
partition_gds_scratch := $(OWN_BUILD)/partition_gds_selftest
partition_gds_own     := $(call own_results,object_labeler)/6_final.gds
partition_gds_report  := $(call own_signoff,object_labeler)/report.json
partition_gds_wrap     = import klayout.db as db; \
                         layout = db.Layout(); layout.read("$(partition_gds_own)"); \
                         cell = layout.cell("object_labeler"); \
                         layout.create_cell("chip").insert(db.CellInstArray(cell.cell_index(), db.Trans())); \
                         shapes = cell.shapes(layout.layer(10, 0)); \
                         $(1) \
                         layout.write("$(partition_gds_scratch)/$(2).gds")

.PHONY: partition-gds-selftest
partition-gds-selftest:
	rm -rf $(partition_gds_scratch)
	mkdir -p $(partition_gds_scratch)
	$(PYTHON) -c '$(call partition_gds_wrap,,placed)'
	$(PYTHON) -c '$(call partition_gds_wrap,shapes.erase(next(iter(shapes.each())));,cut)'
	$(PYTHON) -c 'import json; report = json.load(open("$(partition_gds_report)")); \
	  report["checks"]["drc"]["status"] = "fail"; json.dump(report, open("$(partition_gds_scratch)/failed.json", "w"))'
	cp $(partition_gds_own) $(partition_gds_scratch)/own.gds
	printf '\0' >> $(partition_gds_scratch)/own.gds
	$(PYTHON) scripts/targets/partition_gds.py $(partition_gds_scratch)/placed.gds \
	  object_labeler=$(partition_gds_own)=$(partition_gds_report) > $(partition_gds_scratch)/placed.log 2>&1
	for case in cut:$(partition_gds_own):$(partition_gds_report) \
	            placed:$(partition_gds_own):$(partition_gds_scratch)/failed.json \
	            placed:$(partition_gds_scratch)/own.gds:$(partition_gds_report); do \
	  set -- $$(echo $$case | tr : ' '); \
	  if $(PYTHON) scripts/targets/partition_gds.py $(partition_gds_scratch)/$$1.gds \
	       object_labeler=$$2=$$3 > $(partition_gds_scratch)/$$1-$$(basename $$3 .json).log 2>&1; then \
	    echo "FAIL partition-gds-selftest: the check passed $$case"; exit 1; fi; \
	done
	grep "^FAIL partition_gds: object_labeler: the chip's cell differs .* layer 10/0" $(partition_gds_scratch)/cut-report.log
	grep "^FAIL partition_gds: object_labeler: drc did not pass" $(partition_gds_scratch)/placed-failed.log
	grep "^FAIL partition_gds: object_labeler: .* is not the GDS that" $(partition_gds_scratch)/placed-report.log
	@echo "PASS partition_gds_selftest: the check fails on a missing shape, a failed drc and a GDS that was not signed off"

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	FLAT_TOP=ccl_chip FLAT_NETLISTS="$(chip_netlists)" FLAT_SDC_FOLDER=flow/ccl_chip \
	FLAT_MODES="func shift mbist" \
	FLAT_SPEF_slow="$(CHIP_SPEF_slow) $(call band_spef,$(SLOW_CORNER))" \
	FLAT_SPEF_fast="$(CHIP_SPEF_fast) $(call band_spef,$(FAST_CORNER))" \
	  scripts/flat_timing/run.sh $(OWN_BUILD)/flat_timing

# Without the severe band's parasitics its drivers are unannotated, which
# must stop the check rather than time the band on ideal wires. Without the
# defect band's netlist, u_defect and u_severe would link as empty boxes,
# which must stop it as well.
flat_scratch := $(OWN_BUILD)/flat_timing_selftest
flat-timing-selftest:
	rm -rf $(flat_scratch)
	mkdir -p $(flat_scratch)
	if FLAT_TOP=ccl_chip FLAT_NETLISTS="$(chip_netlists)" FLAT_SDC_FOLDER=flow/ccl_chip FLAT_MODES=func \
	   FLAT_SPEF_slow="$(CHIP_SPEF_slow) $(filter-out u_severe=%,$(call band_spef,$(SLOW_CORNER)))" \
	   FLAT_SPEF_fast="$(CHIP_SPEF_fast) $(filter-out u_severe=%,$(call band_spef,$(FAST_CORNER)))" \
	     scripts/flat_timing/run.sh $(flat_scratch)/spef > $(flat_scratch)/spef.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: the check passed a band without parasitics"; exit 1; fi
	grep "drivers without parasitics" $(flat_scratch)/spef/func_slow.log
	grep "^FAIL flat_timing" $(flat_scratch)/spef.log
	if FLAT_TOP=ccl_chip FLAT_NETLISTS="$(filter-out $(call own_netlist,defect_labeler),$(chip_netlists))" \
	   FLAT_SDC_FOLDER=flow/ccl_chip FLAT_MODES=func \
	   FLAT_SPEF_slow="$(CHIP_SPEF_slow) $(call band_spef,$(SLOW_CORNER))" \
	   FLAT_SPEF_fast="$(CHIP_SPEF_fast) $(call band_spef,$(FAST_CORNER))" \
	     scripts/flat_timing/run.sh $(flat_scratch)/netlist > $(flat_scratch)/netlist.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: the check passed a band without its netlist"; exit 1; fi
	grep "cells without a timing view: defect_labeler" $(flat_scratch)/netlist/func_slow.log
	grep "^FAIL flat_timing" $(flat_scratch)/netlist.log
	@echo "PASS flat_timing_selftest: the check fails on a band without parasitics and on one without its netlist"

# ============================================================================
# Antenna ratios with the strict deck
# ============================================================================
# signoff's antenna check, like the kit's deck, takes a small driver's drain
# as protection even where only a higher metal joins it. Each level's final
# GDS is also read with a copy of the kit's deck that counts a diode only
# from the layer that joins it. A gate shape over 220 fails, and those between
# 200 and 220 are listed.

.PHONY: $(addprefix antenna-strict-,$(own_levels) ccl_chip) antenna-strict-selftest
define antenna_rules
antenna-strict-$(1):
	scripts/antenna/run.sh $(1) $(call own_results,$(1))/6_final.gds $(1) $(OWN_BUILD)/antenna/$(1)
endef
$(foreach level,$(own_levels),$(eval $(call antenna_rules,$(level))))

antenna-strict-ccl_chip:
	scripts/antenna/run.sh ccl_chip $(CHIP_GDS) ccl_chip $(OWN_BUILD)/antenna/ccl_chip

# A gate on 80 um of Metal1 (ratio 308) must fail, and one on 55 um (212)
# must be listed beside it.
antenna_scratch := $(OWN_BUILD)/antenna_selftest
antenna-strict-selftest:
	rm -rf $(antenna_scratch)
	mkdir -p $(antenna_scratch)
	$(PYTHON) scripts/antenna/selftest_gds.py $(antenna_scratch)/selftest.gds
	if scripts/antenna/run.sh selftest $(antenna_scratch)/selftest.gds antenna_selftest $(antenna_scratch)/work \
	   > $(antenna_scratch)/run.log 2>&1; then \
	  echo "FAIL antenna-strict-selftest: the check passed a gate with a ratio of 308"; exit 1; fi
	grep -q "^antenna_strict: between gate shape .*ratio 212 at Metal1" $(antenna_scratch)/run.log
	grep "^FAIL antenna_strict selftest: 1 gate shapes over a ratio of 220 (worst 308)" $(antenna_scratch)/run.log
	@echo "PASS antenna_strict_selftest: the check fails on a gate with a ratio of 308"

# ============================================================================
# The kit's recommended rules
# ============================================================================
# signoff's DRC leaves out the kit's recommended rules (names ending in R,
# such as TM2.bR, the least space beside a wide TopMetal2 line). Each level's
# final GDS is read with every table of the kit's deck that holds one, with
# those rules on, and any marker fails. At the top, markers inside the pad
# ring's own cells (the kit's I/O cells, corners, fillers and bond pads) are
# listed and not counted.

.PHONY: $(addprefix drc-recommended-,$(own_levels) ccl_chip) drc-recommended-selftest
define drc_recommended_rules
drc-recommended-$(1):
	scripts/drc_recommended/run.sh $(1) $(call own_results,$(1))/6_final.gds $(1) $(OWN_BUILD)/drc_recommended/$(1)
endef
$(foreach level,$(own_levels),$(eval $(call drc_recommended_rules,$(level))))

drc-recommended-ccl_chip:
	scripts/drc_recommended/run.sh ccl_chip $(CHIP_GDS) ccl_chip $(OWN_BUILD)/drc_recommended/ccl_chip \
	  "sg13g2_IOPad* sg13g2_Corner sg13g2_Filler[0-9]* bondpad_*"

# A 2 um TopMetal2 line 3 um beside a 12 um one over 60 um must fail TM2.bR.
drc_recommended_scratch := $(OWN_BUILD)/drc_recommended_selftest
drc-recommended-selftest:
	rm -rf $(drc_recommended_scratch)
	mkdir -p $(drc_recommended_scratch)
	$(PYTHON) scripts/drc_recommended/selftest_gds.py $(drc_recommended_scratch)/selftest.gds
	if scripts/drc_recommended/run.sh selftest $(drc_recommended_scratch)/selftest.gds drc_recommended_selftest \
	   $(drc_recommended_scratch)/work > $(drc_recommended_scratch)/run.log 2>&1; then \
	  echo "FAIL drc-recommended-selftest: the check passed a TopMetal2 line 3 um beside a 12 um one"; exit 1; fi
	grep "^FAIL drc_recommended selftest: 1 markers of TM2.bR" $(drc_recommended_scratch)/run.log
	@echo "PASS drc_recommended_selftest: the check fails on a TopMetal2 line 3 um beside a 12 um one"
