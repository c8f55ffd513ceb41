# ============================================================================
# seal_fill.mk : seal ring and fill of the chip top's GDS
# ============================================================================
sealed_results := $(chip_final)
sealed_gds     := $(sealed_results)/6_sealed.gds
sealed_work    := $(BUILD)/$(CHIP)/seal_fill
sealed_stamp   := $(BUILD)/$(CHIP)/stamps/sealed.hash

seal_kit       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
seal_die       := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/$(CHIP)/config.mk))

# The partitions' GDS hold no fill, so the top fills metal over them as well,
# with the SRAMs and the pad ring kept out up to their own top layers.
seal_keepout   := RM_IHPSG13_2P_*_c2_bm_bist sg13g2_IOPad* sg13g2_Corner sg13g2_Filler[0-9]* bondpad_*

# ============================================================================
# Content stamp
# ============================================================================
# The sealed GDS is written again only when the final GDS or this step
# changes.
$(sealed_stamp): $(CHIP)-eco FORCE
	@mkdir -p $(@D)
	@sha256sum $(sealed_results)/6_final.gds flow/lib/seal_fill.py flow/$(CHIP)/seal_fill.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: final GDS or seal and fill step changed"; fi

# ============================================================================
# Seal ring and fill
# ============================================================================
# The kit's seal ring PCell lays its length along x, so the die's height is
# passed as its width. seal_fill.py fails unless the ring's outline is the
# die.
$(sealed_gds): $(sealed_stamp)
	@mkdir -p $(sealed_work)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(seal_kit) klayout -n sg13g2 -zz -r $(seal_kit)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(seal_die)) -rd height=$(word 1,$(seal_die)) -rd output=$(sealed_work)/sealring.gds \
	  > $(sealed_work)/sealring.log 2>&1
	klayout -b -r flow/lib/seal_fill.py \
	  -rd input_gds=$(sealed_results)/6_final.gds -rd seal_gds=$(sealed_work)/sealring.gds \
	  -rd output_gds=$(sealed_work)/6_sealed.gds -rd top=$(CHIP) \
	  -rd keepout="$(seal_keepout)" -rd threads=$(THREADS) \
	  2>&1 | tee $(sealed_work)/seal_fill.log
	mv $(sealed_work)/6_sealed.gds $@

.PHONY: $(CHIP)-sealed
$(CHIP)-sealed: $(sealed_gds)
