# ============================================================================
# Makefile : bajada-ccl flow, checks and tests
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
THREADS    ?= 4
BUILD      ?= build
PARTITIONS := object_labeler defect_labeler
STAGES     := synth floorplan place cts grt route final

export FLOW_HOME

kit_cell = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# ============================================================================
# ORFS stages with content stamps
# ============================================================================
# Each stage reruns when the hash of its inputs changes, never on file dates:
# build/LEVEL/stamps/STAGE.hash is rewritten only when its content differs,
# and STAGE.done follows it. A stage whose database is missing always runs.

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
       FLOW_VARIANT=base NUM_CORES=$(THREADS)

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
objects = $(BUILD)/$(1)/objects/ihp-sg13g2/$(1)/base
logs    = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base

steps_synth     := do-yosys-canonicalize do-yosys do-1_synth
steps_floorplan := do-floorplan
steps_place     := do-place
steps_cts       := do-cts
steps_grt       := do-5_1_grt
steps_route     := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
steps_final     := do-finish do-gds

database_synth     := 1_synth.odb
database_floorplan := 2_floorplan.odb
database_place     := 3_place.odb
database_cts       := 4_cts.odb
database_grt       := 5_1_grt.odb
database_route     := 5_route.odb
database_final     := 6_final.gds

previous_floorplan := synth
previous_place     := floorplan
previous_cts       := place
previous_grt       := cts
previous_route     := grt
previous_final     := route

define partition_rules
.PHONY: vars-$(1)
vars-$(1):
	@mkdir -p $(BUILD)/$(1)/stamps
	@$(call orfs,$(1)) vars > /dev/null
	@rm -f $(call objects,$(1))/vars.tcl $(call objects,$(1))/vars.gdb
	@$(PYTHON) flow/lib/settings.py $(call objects,$(1))/vars.sh $(BUILD)/$(1)/stamps/settings.tcl

.PHONY: $(1)
$(1): $(1)-final

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(1),$(stage))))
endef

define stage_rules
$(BUILD)/$(1)/stamps/$(2).hash: vars-$(1) $(if $(previous_$(2)),$(BUILD)/$(1)/stamps/$(previous_$(2)).hash) FORCE
	@$(PYTHON) flow/lib/stamp.py --vars $(call objects,$(1))/vars.sh --config flow/$(1)/config.mk \
	  --stage $(2) --out $$@ \
	  $(if $(previous_$(2)),--previous $(BUILD)/$(1)/stamps/$(previous_$(2)).hash)

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).hash $(if $(previous_$(2)),$(BUILD)/$(1)/stamps/$(previous_$(2)).done) \
  $(if $(wildcard $(call results,$(1))/$(database_$(2))),,FORCE)
	$(call orfs,$(1)) $(steps_$(2))
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

.PHONY: all FORCE
all: $(PARTITIONS)
FORCE:

# ============================================================================
# Floorplan and scan check
# ============================================================================

define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(1)-place
	CHECK_DB=$(call results,$(1))/3_place.odb CHECK_VARS=$(BUILD)/$(1)/stamps/settings.tcl \
	  openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/check_floorplan.log
endef

$(foreach level,$(PARTITIONS),$(eval $(call check_rules,$(level))))

.PHONY: check-floorplan
check-floorplan: $(addprefix check-floorplan-,$(PARTITIONS))

# One node table of a placed object_labeler turned by 180 degrees must fail
# the orientation check, and the check as a whole.
selftest := $(BUILD)/object_labeler/selftest

.PHONY: check-floorplan-selftest
check-floorplan-selftest: object_labeler-place
	@mkdir -p $(selftest)
	SOURCE_DB=$(call results,object_labeler)/3_place.odb TARGET_DB=$(selftest)/turned.odb \
	  openroad -no_init -exit flow/lib/turn_macro.tcl > $(selftest)/turn.log 2>&1
	if CHECK_DB=$(selftest)/turned.odb CHECK_VARS=$(BUILD)/object_labeler/stamps/settings.tcl \
	  openroad -no_init -exit flow/check_floorplan.tcl > $(selftest)/check.log 2>&1; then \
	  echo "selftest: the check passed a turned macro"; exit 1; fi
	grep -q "^FAIL orientation" $(selftest)/check.log
	@echo "selftest: the turned macro fails the check as expected"

# ============================================================================
# Log gate and early sign-off
# ============================================================================

define gate_rules
.PHONY: flow-logs-$(1) early-$(1) early-$(1)-synth
flow-logs-$(1): $(1)-place
	$(PYTHON) flow/lib/check_flow_logs.py $(call logs,$(1))

early-$(1): $(1)-place
	signoff run signoff/$(1).toml --early $(call results,$(1))/3_place.odb --out $(BUILD)/$(1)/early -j $(THREADS)

early-$(1)-synth: $(1)-synth
	signoff run signoff/$(1).toml --early $(call results,$(1))/1_2_yosys.v --out $(BUILD)/$(1)/early-synth -j $(THREADS)
endef

$(foreach level,$(PARTITIONS),$(eval $(call gate_rules,$(level))))

# ============================================================================
# Hand-off views
# ============================================================================
# The LEF abstract and the Liberty views at slow, typical and fast go to
# build/LEVEL/views, each corner written in a session of its own. They come
# from the final database unless VIEW_STAGE and VIEW_SOURCE name an earlier
# clocked one (cts and 4_cts, say). A placed database has no clock tree, so
# its views would carry the whole clock net on clk and are refused. The LEF
# must give the top's router an access point on every signal pin.

VIEW_STAGE   ?= final
VIEW_SOURCE  ?= 6_final
VIEW_CORNERS := slow typ fast

define view_rules
.PHONY: $(1)-views
$(1)-views: $(1)-$(VIEW_STAGE)
	@case "$(VIEW_SOURCE)" in [123]_*) echo "views: $(VIEW_SOURCE) has no clock tree"; exit 1;; esac
	@mkdir -p $(BUILD)/$(1)/views
	rm -f $(BUILD)/$(1)/views/*.lib $(BUILD)/$(1)/views/*.lef $(BUILD)/$(1)/views/source.txt
	for corner in $(VIEW_CORNERS); do \
	  VIEW_SETTINGS=$(BUILD)/$(1)/stamps/settings.tcl VIEW_CORNER=$$$$corner \
	  VIEW_DB=$(call results,$(1))/$(VIEW_SOURCE).odb VIEW_SDC=flow/lib/views.sdc VIEW_FOLDER=$(BUILD)/$(1)/views \
	  openroad -no_init -exit -threads $(THREADS) flow/lib/write_views.tcl > $(BUILD)/$(1)/views/$$$$corner.log 2>&1; \
	  test -s $(BUILD)/$(1)/views/$(1)_$$$$corner.lib; \
	done
	test -s $(BUILD)/$(1)/views/$(1).lef
	TECH_LEF=$(kit_cell)/lef/sg13g2_tech.lef SC_LEF=$(kit_cell)/lef/sg13g2_stdcell.lef MAKE_TRACKS=flow/lib/tracks.tcl \
	  CHECK_LEF=$(BUILD)/$(1)/views/$(1).lef CHECK_MASTER=$(1) \
	  openroad -no_init -exit flow/lib/check_view_pins.tcl > $(BUILD)/$(1)/views/pins.log 2>&1 \
	  || { tail -3 $(BUILD)/$(1)/views/pins.log; exit 1; }
	grep "^PASS view pins" $(BUILD)/$(1)/views/pins.log
	echo "$(VIEW_SOURCE)" > $(BUILD)/$(1)/views/source.txt
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# ============================================================================
# Reports
# ============================================================================
# timing-LEVEL reports the slow and fast corners after global and detailed
# placement with ideal clocks, timing-LEVEL-cts the built tree. image-LEVEL
# draws the placed band and image-LEVEL-routed the final one.

define report_rules
.PHONY: timing-$(1) timing-$(1)-cts image-$(1) image-$(1)-routed
timing-$(1): $(1)-place
	for stage in 3_3_place_gp 3_5_place_dp; do \
	  REPORT_SETTINGS=$(BUILD)/$(1)/stamps/settings.tcl REPORT_DB=$(call results,$(1))/$$$$stage.odb \
	  REPORT_SDC=$(call results,$(1))/3_place.sdc \
	  openroad -no_init -exit -threads $(THREADS) flow/lib/timing_report.tcl > $(BUILD)/$(1)/timing_$$$$stage.rpt 2>&1; \
	  grep -A1 "^worst slack max" $(BUILD)/$(1)/timing_$$$$stage.rpt | sed "s/^/$(1) $$$$stage: /"; \
	done

timing-$(1)-cts: $(1)-cts
	REPORT_TREE=1 REPORT_SETTINGS=$(BUILD)/$(1)/stamps/settings.tcl REPORT_DB=$(call results,$(1))/4_cts.odb \
	  REPORT_SDC=$(call results,$(1))/4_cts.sdc \
	  openroad -no_init -exit -threads $(THREADS) flow/lib/timing_report.tcl > $(BUILD)/$(1)/timing_4_cts.rpt 2>&1
	grep -A1 "^worst slack max" $(BUILD)/$(1)/timing_4_cts.rpt | sed "s/^/$(1) 4_cts: /"

image-$(1): $(1)-place
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(call results,$(1))/3_place.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/$(1)/$(1)_placed.png \
	  openroad -no_init -exit flow/lib/layout_image.tcl > $(BUILD)/$(1)/image.log 2>&1
	test -s $(BUILD)/$(1)/$(1)_placed.png

image-$(1)-routed: $(1)-final
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTING=1 IMAGE_DB=$(call results,$(1))/6_final.odb \
	  IMAGE_PNG=$(CURDIR)/$(BUILD)/$(1)/$(1)_routed.png \
	  openroad -no_init -exit flow/lib/layout_image.tcl > $(BUILD)/$(1)/image_routed.log 2>&1
	test -s $(BUILD)/$(1)/$(1)_routed.png
endef

$(foreach level,$(PARTITIONS),$(eval $(call report_rules,$(level))))

# ============================================================================
# Tests
# ============================================================================

# Every part always runs, and any one failing fails the target. Coverage
# joins the bench from RTL freeze on, and each partition's own testbench
# runs with the chip bench on that partition.
.PHONY: test
test:
	status=0; \
	signoff run signoff/ccl_chip.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/ccl_chip -j $(THREADS) || status=1; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --only design,bench --out $(BUILD)/test/$$level -j $(THREADS) || status=1; \
	done; \
	$(PYTHON) -m pytest -q tests/model || status=1; \
	exit $$status

# ============================================================================
# Top level
# ============================================================================
# The top's flow, its early run (early-ccl_chip) and its hand-off targets.
-include flow/ccl_chip/rules.mk

# ============================================================================
# Sign-off of every level and the project's own checks
# ============================================================================
# make signoff builds every level from the committed files and judges it:
# both partitions to GDS side by side, their views, the top to GDS, signoff
# on the three levels (recorded in runs/signoff.csv), then every own check.
# Each step runs even when an earlier one has failed, except a step whose
# input step failed, which is listed as not run. The run ends with a table
# of the verdicts and fails unless every level gives SIGNOFF PASS and every
# own check passes. The levels' signoff folders are emptied first, so that no
# check reads a netlist left from an earlier run.
include scripts/rules.mk

# The top's ECO follows its final stage, and the seal ring and fill follow
# the ECO whenever the flow has that step (sealed_gds is set).
SIGNOFF_LEVELS := $(PARTITIONS) ccl_chip
signoff_sealed := $(if $(sealed_gds),ccl_chip-sealed)
SIGNOFF_STEPS  := $(addsuffix -final,$(PARTITIONS)) $(addsuffix -views,$(PARTITIONS)) ccl_chip-final \
                  ccl_chip-eco $(signoff_sealed) $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS)
signoff_folder := $(BUILD)/signoff/steps
signoff_step   := scripts/steps/step.sh $(signoff_folder)

.PHONY: signoff
signoff:
	rm -rf $(signoff_folder) $(addprefix $(BUILD)/signoff/,$(SIGNOFF_LEVELS))
	+$(signoff_step) object_labeler-final $(MAKE) --no-print-directory object_labeler-final & \
	 $(signoff_step) defect_labeler-final $(MAKE) --no-print-directory defect_labeler-final & \
	 wait
	+for level in $(PARTITIONS); do \
	  STEP_NEEDS=$$level-final $(signoff_step) $$level-views $(MAKE) --no-print-directory $$level-views; \
	done
	+STEP_NEEDS="$(addsuffix -views,$(PARTITIONS))" \
	  $(signoff_step) ccl_chip-final $(MAKE) --no-print-directory ccl_chip-final
	+STEP_NEEDS=ccl_chip-final $(signoff_step) ccl_chip-eco $(MAKE) --no-print-directory ccl_chip-eco
	$(if $(signoff_sealed),+STEP_NEEDS=ccl_chip-eco $(signoff_step) ccl_chip-sealed $(MAKE) --no-print-directory ccl_chip-sealed)
	+for level in $(SIGNOFF_LEVELS); do \
	  STEP_NEEDS=$$([ $$level = ccl_chip ] && echo ccl_chip-eco || echo $$level-final) \
	    $(signoff_step) signoff-$$level $(MAKE) --no-print-directory signoff-$$level; \
	done
	+for check in $(OWN_CHECKS); do \
	  $(signoff_step) $$check $(MAKE) --no-print-directory $$check; \
	done
	scripts/steps/summary.sh $(signoff_folder) $(SIGNOFF_STEPS)

# One level's whole sign-off on what is built now. The partitions run first,
# since the top's check of its levels reads their verdicts.
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --record -j $(THREADS)

# ============================================================================
# Hand-off of every level
# ============================================================================
# build/handoff/LEVEL holds the GDS, the LEF abstract, the Liberty views, the
# netlist, the signoff run's extracted parasitics at each corner and the
# constraints of the three modes, for both partitions and the chip. The
# parasitics come from make signoff. The chip's LEF and Liberty (slow, typical
# and fast) describe its functional mode and are written one corner a session. Its GDS is the sealed
# and filled one whenever the flow has that step (sealed_gds is set).
HANDOFF          ?= $(BUILD)/handoff
handoff_corners  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_chip_gds := $(if $(sealed_gds),$(sealed_gds),$(chip_final)/6_final.gds)
handoff_chip_dep := $(if $(sealed_gds),ccl_chip-sealed,ccl_chip-eco)

define handoff_rules
.PHONY: handoff-files-$(1)
handoff-files-$(1): $(2) $(addprefix delivered-sdc-$(1)-,func shift mbist)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3) $(HANDOFF)/$(1)/$(1).gds
	cp $(4)/6_final.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(handoff_corners); do \
	  spef=$(call own_signoff,$(1))/parasitics/$$$$corner.spef; \
	  test -s $$$$spef || { echo "handoff: $$$$spef is missing, run make signoff-$(1)"; exit 1; }; \
	  cp $$$$spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	for mode in func shift mbist; do cp $$(sdc_work)/$(1)/$$$$mode.sdc $(HANDOFF)/$(1)/$$$$mode.sdc; done
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_rules,$(level),$(level)-views,$(call results,$(level))/6_final.gds,$(call results,$(level)))))
$(eval $(call handoff_rules,ccl_chip,$(handoff_chip_dep),$(handoff_chip_gds),$(chip_final)))

.PHONY: handoff
handoff: $(addprefix handoff-files-,$(PARTITIONS) ccl_chip)
	for level in $(PARTITIONS); do \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_slow.lib \
	    $(BUILD)/$$level/views/$${level}_typ.lib $(BUILD)/$$level/views/$${level}_fast.lib $(HANDOFF)/$$level/; \
	done
	for corner in slow typ fast; do \
	  VIEW_SETTINGS=$(BUILD)/ccl_chip/stamps/settings.tcl VIEW_CORNER=$$corner \
	  VIEW_DB=$(chip_final)/6_final.odb VIEW_SDC=scripts/handoff/chip_views.sdc \
	  VIEW_FOLDER=$(HANDOFF)/ccl_chip \
	  openroad -no_init -exit -threads $(THREADS) flow/lib/write_views.tcl > $(HANDOFF)/ccl_chip/$$corner.log 2>&1; \
	  test -s $(HANDOFF)/ccl_chip/ccl_chip_$$corner.lib; \
	done
	test -s $(HANDOFF)/ccl_chip/ccl_chip.lef
	ls -l $(addprefix $(HANDOFF)/,$(PARTITIONS) ccl_chip)

# ============================================================================
# Hand-off reports
# ============================================================================
# The pad list from the chip's final database, the excepted endpoints of
# every level and mode, the BIST results from signoff's bench and gatesim
# logs, the stuck-at patterns and their coverage on the final netlists, and a
# manifest of build/handoff with checksums.
include scripts/handoff/rules.mk scripts/handoff/bist.mk scripts/atpg/rules.mk

.PHONY: handoff-reports
handoff-reports:
	status=0; \
	for target in pad-list exception-table bist-report atpg manifest; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
