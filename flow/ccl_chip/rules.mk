# ============================================================================
# rules.mk : make targets of the chip top
# ============================================================================
CHIP := ccl_chip

# ============================================================================
# Stages
# ============================================================================
# The top runs through the same stamped stages as the partitions. Its
# synthesis also waits for the partitions' views, and runs again when their
# content changes.
$(eval $(call partition_rules,$(CHIP)))

chip_views := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
                $(BUILD)/$(level)/views/$(level)_slow.lib $(BUILD)/$(level)/views/$(level)_fast.lib)

$(BUILD)/$(CHIP)/stamps/views.hash: $(addsuffix -views,$(PARTITIONS)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(chip_views) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: partition views changed"; fi

$(BUILD)/$(CHIP)/stamps/synth.done: $(BUILD)/$(CHIP)/stamps/views.hash

# ============================================================================
# Early sign-off
# ============================================================================
# CI runs early-ccl_chip on a clean checkout, where no partition has views.
# The early variant synthesizes the top with each partition a black box from
# its RTL port list, and signoff judges the constraints on that netlist.
# early-ccl_chip-placed does the same on the placed top with the real views.
chip_early_netlist := $(BUILD)/$(CHIP)/results/ihp-sg13g2/$(CHIP)/early/1_2_yosys.v

.PHONY: early-$(CHIP) early-$(CHIP)-placed flow-logs-$(CHIP)
early-$(CHIP):
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(CHIP)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(CHIP) FLOW_VARIANT=early NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys
	signoff run signoff/$(CHIP).toml --early $(chip_early_netlist) --out $(BUILD)/$(CHIP)/early-synth -j $(THREADS)

early-$(CHIP)-placed: $(CHIP)-place
	signoff run signoff/$(CHIP).toml --early $(call results,$(CHIP))/3_place.odb --out $(BUILD)/$(CHIP)/early -j $(THREADS)

flow-logs-$(CHIP): $(CHIP)-place
	$(PYTHON) flow/lib/check_flow_logs.py $(call logs,$(CHIP))

# ============================================================================
# Reports
# ============================================================================
# Each mode and corner is timed in a session of its own, because a generated
# clock's latency mixes the corners when both are loaded, which misjudges ED
# and ESTB against ECLK. mbist reads the functional constraints unchanged.
chip_report = $(BUILD)/$(CHIP)/reports

.PHONY: timing-$(CHIP)
timing-$(CHIP): $(CHIP)-grt
	@mkdir -p $(chip_report)
	for stage in 3_place 4_cts 5_1_grt; do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      CHIP_MODE_SDC=$(CURDIR)/flow/$(CHIP)/$$mode.sdc $(call orfs,$(CHIP)) CORNERS=$$corner STAGE_DB=$$stage \
	        RUN_SCRIPT=$(CURDIR)/flow/$(CHIP)/timing.tcl run > $(chip_report)/timing_$${stage}_$${mode}_$$corner.rpt 2>&1; \
	      grep "^worst slack\|^tns" $(chip_report)/timing_$${stage}_$${mode}_$$corner.rpt | sed "s/^/$$stage $$mode $$corner: /"; \
	    done; \
	  done; \
	done

# The chip chains are traced through each band's placed database.
chip_bands := u_defect=$(call results,defect_labeler)/3_place.odb \
              u_object=$(call results,object_labeler)/3_place.odb \
              u_severe=$(call results,defect_labeler)/3_place.odb

.PHONY: check-chains-$(CHIP)
check-chains-$(CHIP): $(CHIP)-place
	CHECK_DB=$(call results,$(CHIP))/3_place.odb CHECK_BANDS="$(chip_bands)" \
	  openroad -no_init -exit flow/ccl_chip/check_chains.tcl 2>&1 | tee $(BUILD)/$(CHIP)/check_chains.log

.PHONY: image-$(CHIP)
image-$(CHIP): $(CHIP)-grt
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(call results,$(CHIP))/5_1_grt.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/$(CHIP)/$(CHIP)_grt.png \
	  openroad -no_init -exit flow/lib/layout_image.tcl > $(BUILD)/$(CHIP)/image.log 2>&1
	test -s $(BUILD)/$(CHIP)/$(CHIP)_grt.png

# ============================================================================
# Hand-off views
# ============================================================================
# The routed top's GDS, netlist, parasitics and constraints of every mode.
chip_handoff := $(BUILD)/$(CHIP)/handoff

.PHONY: handoff-$(CHIP)
handoff-$(CHIP): $(CHIP)-eco
	@mkdir -p $(chip_handoff)
	cp $(chip_final)/6_final.gds $(chip_final)/6_final.v $(chip_handoff)/
	cp $(chip_final)/6_final.spef $(chip_handoff)/
	cp flow/$(CHIP)/func.sdc flow/$(CHIP)/shift.sdc flow/$(CHIP)/mbist.sdc $(chip_handoff)/

# ============================================================================
# ECO, seal ring and fill
# ============================================================================
include flow/ccl_chip/eco.mk
include flow/ccl_chip/seal_fill.mk
