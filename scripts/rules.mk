# ============================================================================
# rules.mk : the project's own checks beside signoff
# ============================================================================
# Included by the Makefile. Every check prints PASS or FAIL with its figure
# and stops make on a failure.

BUILD  ?= build
PYTHON ?= python3

own_build    := $(BUILD)/scripts
own_results   = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
own_signoff   = $(BUILD)/signoff/$(1)
own_levels   := object_labeler defect_labeler
own_platform := $(FLOW_HOME)/platforms/ihp-sg13g2

# Netlists and parasitics come from each level's signoff run, by its corners.
SLOW_CORNER   ?= slow_1p08V_125C
FAST_CORNER   ?= fast_1p32V_m40C
CHIP_NETLISTS ?= $(call own_signoff,ccl_chip)/layout/final.v \
                 $(foreach level,$(own_levels),$(call own_signoff,$(level))/layout/final.v)

.PHONY: own-checks own-selftests
own-checks: xprop scan-shift scan-balance target-utilization target-aspect-ratio \
            target-clock-lead target-pad-current flat-timing
own-selftests: xprop-selftest scan-shift-selftest

# ============================================================================
# X propagation after reset (RTL)
# ============================================================================

.PHONY: xprop xprop-selftest
xprop:
	scripts/xprop/run.sh rtl $(own_build)/xprop

# The ECLK divider of a scratch copy keeps its value through reset, so ECLK
# stays unknown and the check must fail on it.
xprop_scratch := $(own_build)/xprop_selftest
xprop-selftest:
	rm -rf $(xprop_scratch)
	mkdir -p $(xprop_scratch)/rtl
	cp rtl/*.sv $(xprop_scratch)/rtl/
	sed -i "s/divider <= 1'b0;/divider <= divider;/" $(xprop_scratch)/rtl/event_output.sv
	! cmp -s rtl/event_output.sv $(xprop_scratch)/rtl/event_output.sv
	if scripts/xprop/run.sh $(xprop_scratch)/rtl $(xprop_scratch) > $(xprop_scratch)/run.log 2>&1; then \
	  echo "xprop-selftest: the check passed a divider without reset"; exit 1; fi
	grep -q "^xprop: ECLK unknown" $(xprop_scratch)/run.log
	@echo "xprop-selftest: the check fails on the divider without reset, as it must"

# ============================================================================
# Scan shift through every chain (final netlists)
# ============================================================================

SCAN_TOP      ?= ccl_chip
SCAN_NETLISTS ?= $(CHIP_NETLISTS)

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	scripts/scan_shift/run.sh $(SCAN_TOP) $(own_build)/scan_shift/$(SCAN_TOP) $(SCAN_NETLISTS)

define own_scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	scripts/scan_shift/run.sh $(1) $(own_build)/scan_shift/$(1) $(call own_signoff,$(1))/layout/final.v
endef
$(foreach level,$(own_levels),$(eval $(call own_scan_rules,$(level))))

# The scan enable of one scan flip-flop in a copy of the first netlist is
# tied low, so its chain captures functional data and must fail to shift.
scan_scratch := $(own_build)/scan_shift_selftest
scan-shift-selftest:
	rm -rf $(scan_scratch)
	mkdir -p $(scan_scratch)
	awk '/^ *sg13g2_/ { flop = ($$1 ~ /^sg13g2_sdf/) } \
	     flop && !done && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done = 1 } { print }' \
	  $(firstword $(SCAN_NETLISTS)) > $(scan_scratch)/broken.v
	! cmp -s $(firstword $(SCAN_NETLISTS)) $(scan_scratch)/broken.v
	if scripts/scan_shift/run.sh $(SCAN_TOP) $(scan_scratch) $(scan_scratch)/broken.v \
	     $(wordlist 2,$(words $(SCAN_NETLISTS)),$(SCAN_NETLISTS)) > $(scan_scratch)/run.log 2>&1; then \
	  echo "scan-shift-selftest: the check passed a broken chain"; exit 1; fi
	grep -q "^SCAN FAIL" $(scan_scratch)/run.log
	@echo "scan-shift-selftest: the check fails on the broken chain, as it must"

# ============================================================================
# Targets that signoff does not measure
# ============================================================================
# The limits are the specification's: core utilization 52% at the start,
# aspect ratio 1.3:1, chains within 2% of each other, SRAM clock lead 0.9 to
# 1.1 ns at the slow corner. Utilization is taken at the floorplan, before the
# tree and repair buffers.
TARGET_STAGE_DB ?= 2_floorplan.odb

.PHONY: scan-balance target-utilization target-aspect-ratio target-clock-lead target-pad-current
scan-balance: scan-shift
	$(PYTHON) scripts/targets/scan_balance.py $(own_build)/scan_shift/$(SCAN_TOP)/chains.txt \
	  --chains 4 --limit-pct 2

target-utilization:
	TARGET_TOP_DB=$(call own_results,ccl_chip)/$(TARGET_STAGE_DB) \
	TARGET_LEVEL_DBS="$(foreach level,$(own_levels),$(call own_results,$(level))/$(TARGET_STAGE_DB))" \
	TARGET_LIMIT_PCT=52 \
	  openroad -no_init -exit scripts/targets/utilization.tcl

target-aspect-ratio:
	TARGET_TOP_DB=$(call own_results,ccl_chip)/6_final.odb TARGET_LIMIT=1.3 \
	  openroad -no_init -exit scripts/targets/aspect_ratio.tcl

sram_slow := $(foreach size,512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

define own_lead_rules
.PHONY: target-clock-lead-$(1)
target-clock-lead-$(1):
	LEAD_TOP=$(1) LEAD_NETLISTS=$(call own_signoff,$(1))/layout/final.v \
	LEAD_SPEF=$(call own_signoff,$(1))/parasitics/$(SLOW_CORNER).spef LEAD_SDC=flow/$(1)/func.sdc \
	LEAD_LIBERTY="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(sram_slow)" \
	LEAD_CLOCK=CLK LEAD_RANGE_NS="0.9 1.1" \
	  sta -no_init -exit scripts/targets/clock_lead.tcl
endef
$(foreach level,$(own_levels),$(eval $(call own_lead_rules,$(level))))
target-clock-lead: $(addprefix target-clock-lead-,$(own_levels))

PAD_CURRENTS ?= VDD=$(call own_signoff,ccl_chip)/ir/VDD.current.csv \
                VSS=$(call own_signoff,ccl_chip)/ir/VSS.current.csv

target-pad-current:
	PAD_TOP_DB=$(call own_results,ccl_chip)/6_final.odb PAD_TECH_LEF=$(own_platform)/lef/sg13g2_tech.lef \
	PAD_CURRENTS="$(PAD_CURRENTS)" \
	  openroad -no_init -exit scripts/targets/pad_current.tcl

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

own_partition_spef = u_object=$(call own_signoff,object_labeler)/parasitics/$(1).spef \
                     u_defect=$(call own_signoff,defect_labeler)/parasitics/$(1).spef \
                     u_severe=$(call own_signoff,defect_labeler)/parasitics/$(1).spef

.PHONY: flat-timing
flat-timing:
	FLAT_TOP=ccl_chip FLAT_NETLISTS="$(CHIP_NETLISTS)" FLAT_SDC_FOLDER=flow/ccl_chip \
	FLAT_MODES="func shift mbist" \
	FLAT_SPEF_slow="$(call own_signoff,ccl_chip)/parasitics/$(SLOW_CORNER).spef $(call own_partition_spef,$(SLOW_CORNER))" \
	FLAT_SPEF_fast="$(call own_signoff,ccl_chip)/parasitics/$(FAST_CORNER).spef $(call own_partition_spef,$(FAST_CORNER))" \
	  scripts/flat_timing/run.sh $(own_build)/flat_timing
