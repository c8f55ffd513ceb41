# ============================================================================
# eco.mk : timing repair of the routed chip top
# ============================================================================
# The routed top of the base variant is repaired in two passes of eco.tcl,
# each against sign-off's own extraction of its source: slew, setup and hold
# in functional mode (flow.sdc), then hold in shift (shift.sdc). Each pass
# also puts antenna diodes at both ends of the nets that cross a band edge,
# and routes again only the nets that it changed. The eco variant's final
# database, netlist and GDS then follow as in the base flow, and everything
# after the top's routing reads them.
eco_results := $(BUILD)/$(CHIP)/results/ihp-sg13g2/$(CHIP)/eco
eco_logs    := $(BUILD)/$(CHIP)/logs/ihp-sg13g2/$(CHIP)/eco
eco_work    := $(BUILD)/$(CHIP)/eco
eco_stamp   := $(BUILD)/$(CHIP)/stamps/eco.hash
chip_final  := $(eco_results)

# top-20 read 0.29 ns worse setup at sign-off than the repair's estimate
# with a margin of 0.05 ns. Shift hold is repaired against earlier input
# data instead (eco_shift.sdc).
ECO_SETUP_MARGIN      ?= 0.3
ECO_HOLD_MARGIN       ?= 0.1
ECO_SHIFT_HOLD_MARGIN ?= 0.1

# top-21: u_object's SRAMs led the chip's register leaves by 1.127 ns, and
# flat timing read 0.24 ns less setup slack than the band views at u_defect's
# run_ready (weak fanout buffers on the path).
ECO_BAND_TRIM         ?= u_object sg13g2_buf_1
ECO_UPSIZE_SLACK      ?= 0.45
ECO_LONG_NET          ?= 200

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(CHIP)/config.mk \
           WORK_HOME=$(CURDIR)/$(BUILD)/$(CHIP) FLOW_VARIANT=eco NUM_CORES=$(THREADS)

# Sign-off's corner names against the flow's
eco_spef = slow $(1)/parasitics/slow_1p08V_125C.spef fast $(1)/parasitics/fast_1p32V_m40C.spef

# ============================================================================
# Content stamp
# ============================================================================
$(eco_stamp): $(CHIP)-final FORCE
	@mkdir -p $(@D)
	@sha256sum $(call results,$(CHIP))/6_final.odb flow/$(CHIP)/eco.tcl flow/$(CHIP)/eco.mk \
	  flow/$(CHIP)/flow.sdc flow/$(CHIP)/func.sdc flow/$(CHIP)/shift.sdc flow/$(CHIP)/eco_shift.sdc \
	  flow/$(CHIP)/fastroute.tcl \
	  flow/$(CHIP)/config.mk signoff/$(CHIP).toml signoff/$(CHIP).limits.toml > $@.new
	@echo "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" \
	  "ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) ECO_BAND_TRIM=$(ECO_BAND_TRIM)" \
	  "ECO_UPSIZE_SLACK=$(ECO_UPSIZE_SLACK) ECO_LONG_NET=$(ECO_LONG_NET)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco inputs changed"; fi

# ============================================================================
# Passes
# ============================================================================
$(eco_results)/6_final.gds: $(eco_stamp)
	rm -rf $(eco_work) $(eco_results) $(eco_logs)
	mkdir -p $(eco_work)/func $(eco_results) $(eco_logs)
	cp $(call results,$(CHIP))/6_final.odb $(eco_results)/eco_source.odb
	signoff run signoff/$(CHIP).toml --only parasitics -D chip=$(call results,$(CHIP)) \
	  --out $(eco_work)/source_parasitics -j $(THREADS) > $(eco_logs)/6_eco_source_parasitics.log 2>&1
	ECO_PASS=func ECO_SOURCE=eco_source.odb ECO_SDC=$(CURDIR)/flow/$(CHIP)/flow.sdc \
	  ECO_REPAIR="clock lead design upsize weak setup long hold diodes" ECO_SPEF="$(call eco_spef,$(eco_work)/source_parasitics)" \
	  ECO_BAND_TRIM="$(ECO_BAND_TRIM)" ECO_UPSIZE_SLACK=$(ECO_UPSIZE_SLACK) ECO_LONG_NET=$(ECO_LONG_NET) \
	  ECO_TARGET=6_eco_func.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(eco_orfs) RUN_SCRIPT=$(CURDIR)/flow/$(CHIP)/eco.tcl run > $(eco_logs)/6_eco_func.log 2>&1
	cp $(eco_results)/6_eco_func.odb $(eco_work)/func/6_final.odb
	signoff run signoff/$(CHIP).toml --only parasitics -D chip=$(eco_work)/func \
	  --out $(eco_work)/func_parasitics -j $(THREADS) > $(eco_logs)/6_eco_func_parasitics.log 2>&1
	ECO_PASS=shift ECO_SOURCE=6_eco_func.odb ECO_SDC=$(CURDIR)/flow/$(CHIP)/eco_shift.sdc \
	  ECO_REPAIR="hold diodes" ECO_SPEF="$(call eco_spef,$(eco_work)/func_parasitics)" \
	  ECO_TARGET=6_1_fill.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	  $(eco_orfs) RUN_SCRIPT=$(CURDIR)/flow/$(CHIP)/eco.tcl run > $(eco_logs)/6_eco_shift.log 2>&1
	cp $(call results,$(CHIP))/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(call results,$(CHIP))/6_final.sdc $(eco_results)/6_final.sdc
	$(eco_orfs) do-6_report do-gds
	grep -h "^eco:" $(eco_logs)/6_eco_func.log $(eco_logs)/6_eco_shift.log

.PHONY: $(CHIP)-eco
$(CHIP)-eco: $(eco_results)/6_final.gds
