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
$(eval $(call gate_rules,$(CHIP)))

chip_views := $(foreach level,$(PARTITIONS),$(call results,$(level))/$(level).lef \
                $(call results,$(level))/$(level)_slow.lib $(call results,$(level))/$(level)_fast.lib)

$(BUILD)/$(CHIP)/stamps/views.hash: $(addsuffix -views,$(PARTITIONS)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(chip_views) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: partition views changed"; fi

$(BUILD)/$(CHIP)/stamps/synth.done: $(BUILD)/$(CHIP)/stamps/views.hash

# ============================================================================
# Reports
# ============================================================================
# Each corner is timed in a session of its own, because a generated clock's
# latency mixes the corners when both are loaded, which misjudges ED and ESTB
# against ECLK.
chip_report = $(BUILD)/$(CHIP)/reports

.PHONY: timing-$(CHIP)
timing-$(CHIP): $(CHIP)-cts
	@mkdir -p $(chip_report)
	for stage in 3_place 4_cts; do \
	  for corner in slow fast; do \
	    $(call orfs,$(CHIP)) CORNERS=$$corner STAGE_DB=$$stage RUN_SCRIPT=$(CURDIR)/flow/ccl_chip/timing.tcl run \
	      > $(chip_report)/timing_$${stage}_$$corner.rpt 2>&1; \
	    grep "^worst slack\|^tns" $(chip_report)/timing_$${stage}_$$corner.rpt | sed "s/^/$$stage $$corner: /"; \
	  done; \
	done

.PHONY: image-$(CHIP)-cts
image-$(CHIP)-cts: $(CHIP)-cts
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(call results,$(CHIP))/4_cts.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/$(CHIP)/$(CHIP)_cts.png \
	  openroad -no_init -exit flow/lib/layout_image.tcl > $(BUILD)/$(CHIP)/image.log 2>&1
	test -s $(BUILD)/$(CHIP)/$(CHIP)_cts.png

# ============================================================================
# Hand-off views
# ============================================================================
# The routed top's GDS, netlist, parasitics and constraints of every mode.
chip_handoff := $(BUILD)/$(CHIP)/handoff

.PHONY: handoff-$(CHIP)
handoff-$(CHIP): $(CHIP)-final
	@mkdir -p $(chip_handoff)
	cp $(call results,$(CHIP))/6_final.gds $(call results,$(CHIP))/6_final.v $(chip_handoff)/
	cp $(call results,$(CHIP))/6_final.spef $(chip_handoff)/
	cp flow/$(CHIP)/func.sdc flow/$(CHIP)/shift.sdc flow/$(CHIP)/mbist.sdc $(chip_handoff)/
