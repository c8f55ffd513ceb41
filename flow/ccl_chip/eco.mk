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

# The shift pass puts no hold cell on a net with less func setup slack than
# this: the setup margin and one dlygate4sd3_1 (1.5 ns at the slow corner)
# with 0.2 ns to spare.
ECO_SHIFT_GUARD       ?= 2.0

# The bands' clocks are trimmed so that each band's SRAM clock leads come
# out centred in the limits of 0.9 to 1.1 ns, from flat timing of the
# source; a band whose shift would be under the tolerance is left alone.
ECO_LEAD_CENTRE       ?= 1.0
ECO_LEAD_TOLERANCE    ?= 0.03

# top-21: flat timing read 0.24 ns less setup slack than the band views at
# u_defect's run_ready (weak fanout buffers on the path).
ECO_UPSIZE_SLACK      ?= 0.45
ECO_LONG_NET          ?= 200

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(CHIP)/config.mk \
           WORK_HOME=$(CURDIR)/$(BUILD)/$(CHIP) FLOW_VARIANT=eco NUM_CORES=$(THREADS)

# Flat timing of the source for the band clock trim: the top's netlist and
# parasitics with each band's own, at the slow corner
eco_band_spef = u_object=$(eco_work)/object_labeler_parasitics/parasitics/slow_1p08V_125C.spef \
                u_defect=$(eco_work)/defect_labeler_parasitics/parasitics/slow_1p08V_125C.spef \
                u_severe=$(eco_work)/defect_labeler_parasitics/parasitics/slow_1p08V_125C.spef
eco_lead_liberty = $(liberty_slow) $(io_slow)

# Sign-off's corner names against the flow's
eco_spef = slow $(1)/parasitics/slow_1p08V_125C.spef fast $(1)/parasitics/fast_1p32V_m40C.spef

# ============================================================================
# Content stamp
# ============================================================================
$(eco_stamp): $(CHIP)-final FORCE
	@mkdir -p $(@D)
	@sha256sum $(call results,$(CHIP))/6_final.odb flow/$(CHIP)/eco.tcl flow/$(CHIP)/eco.mk \
	  $(foreach level,$(PARTITIONS),$(call results,$(level))/6_final.odb) \
	  scripts/targets/clock_lead.tcl scripts/lib/flat_design.tcl \
	  flow/$(CHIP)/flow.sdc flow/$(CHIP)/func.sdc flow/$(CHIP)/shift.sdc flow/$(CHIP)/eco_shift.sdc \
	  flow/$(CHIP)/fastroute.tcl \
	  flow/$(CHIP)/config.mk signoff/$(CHIP).toml signoff/$(CHIP).limits.toml > $@.new
	@echo "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" \
	  "ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) ECO_SHIFT_GUARD=$(ECO_SHIFT_GUARD) ECO_LEAD_CENTRE=$(ECO_LEAD_CENTRE)" \
	  "ECO_LEAD_TOLERANCE=$(ECO_LEAD_TOLERANCE)" \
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
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --only parasitics --out $(eco_work)/$${level}_parasitics -j $(THREADS) \
	    > $(eco_logs)/6_eco_$${level}_parasitics.log 2>&1 || exit 1; \
	done
	LEAD_TOP=$(CHIP) LEAD_NETLISTS="$(eco_work)/source_parasitics/layout/final.v $(foreach level,$(PARTITIONS),$(eco_work)/$(level)_parasitics/layout/final.v)" \
	LEAD_SPEF="$(eco_work)/source_parasitics/parasitics/slow_1p08V_125C.spef $(eco_band_spef)" \
	LEAD_SDC=flow/$(CHIP)/func.sdc LEAD_LIBERTY="$(eco_lead_liberty)" LEAD_CLOCK=CLK LEAD_RANGE_NS="0.9 1.1" \
	LEAD_WORK=$(eco_work)/lead sta -no_init -exit scripts/targets/clock_lead.tcl > $(eco_logs)/6_eco_lead.log 2>&1 || true
	grep -h "^PASS clock_lead\|^FAIL clock_lead" $(eco_logs)/6_eco_lead.log | sed 's/^/eco: source /'
	test -s $(eco_work)/lead/levels.tsv && test -s $(eco_work)/lead/macro_pins.tsv
	ECO_PASS=func ECO_SOURCE=eco_source.odb ECO_SDC=$(CURDIR)/flow/$(CHIP)/flow.sdc \
	  ECO_REPAIR="clock branches lead design upsize weak unhold bands setup long hold guard diodes" ECO_SPEF="$(call eco_spef,$(eco_work)/source_parasitics)" \
	  ECO_LEAD=$(CURDIR)/$(eco_work)/lead ECO_LEAD_CENTRE=$(ECO_LEAD_CENTRE) ECO_LEAD_TOLERANCE=$(ECO_LEAD_TOLERANCE) \
	  ECO_UPSIZE_SLACK=$(ECO_UPSIZE_SLACK) ECO_LONG_NET=$(ECO_LONG_NET) \
	  ECO_GUARD_FILE=$(CURDIR)/$(eco_work)/func_guard.txt ECO_SHIFT_GUARD=$(ECO_SHIFT_GUARD) \
	  ECO_ENDPOINT_FILE=$(CURDIR)/$(eco_work)/func_endpoints.txt \
	  ECO_TARGET=6_eco_func.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(eco_orfs) RUN_SCRIPT=$(CURDIR)/flow/$(CHIP)/eco.tcl run > $(eco_logs)/6_eco_func.log 2>&1
	cp $(eco_results)/6_eco_func.odb $(eco_work)/func/6_final.odb
	signoff run signoff/$(CHIP).toml --only parasitics -D chip=$(eco_work)/func \
	  --out $(eco_work)/func_parasitics -j $(THREADS) > $(eco_logs)/6_eco_func_parasitics.log 2>&1
	ECO_PASS=shift ECO_SOURCE=6_eco_func.odb ECO_SDC=$(CURDIR)/flow/$(CHIP)/eco_shift.sdc \
	  ECO_REPAIR="guarded hold endpoints diodes" ECO_SPEF="$(call eco_spef,$(eco_work)/func_parasitics)" \
	  ECO_GUARD_FILE=$(CURDIR)/$(eco_work)/func_guard.txt ECO_SHIFT_GUARD=$(ECO_SHIFT_GUARD) \
	  ECO_ENDPOINT_FILE=$(CURDIR)/$(eco_work)/func_endpoints.txt \
	  ECO_TARGET=6_1_fill.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	  $(eco_orfs) RUN_SCRIPT=$(CURDIR)/flow/$(CHIP)/eco.tcl run > $(eco_logs)/6_eco_shift.log 2>&1
	cp $(call results,$(CHIP))/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(call results,$(CHIP))/6_final.sdc $(eco_results)/6_final.sdc
	$(eco_orfs) do-6_report do-gds
	grep -h "^eco:" $(eco_logs)/6_eco_func.log $(eco_logs)/6_eco_shift.log

.PHONY: $(CHIP)-eco
$(CHIP)-eco: $(eco_results)/6_final.gds
