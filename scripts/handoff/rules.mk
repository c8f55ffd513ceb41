# ============================================================================
# rules.mk : pad list and timing exception counts
# ============================================================================

BUILD     ?= build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

handoff_make  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HANDOFF_BUILD ?= $(BUILD)/scripts/handoff

# ============================================================================
# Pad list
# ============================================================================

PAD_LIST_DB   ?= $(BUILD)/ccl_chip/results/ihp-sg13g2/ccl_chip/eco/6_final.odb
PAD_LIST_SPEC ?= doc/interface.rst

.PHONY: pad-list pad-list-selftest
pad-list:
	mkdir -p $(HANDOFF_BUILD)
	rm -f $(HANDOFF_BUILD)/pads.csv $(HANDOFF_BUILD)/pads.rst
	PAD_DB=$(PAD_LIST_DB) PAD_CSV=$(HANDOFF_BUILD)/pads.csv \
	  openroad -no_init -no_splash -exit scripts/handoff/pad_list.tcl
	$(PYTHON) scripts/handoff/pad_check.py $(HANDOFF_BUILD)/pads.csv $(PAD_LIST_SPEC) $(HANDOFF_BUILD)/pads.rst

# LVAL moved 542.5 um north with its bond pad lands between D[6] and D[7],
# which the pinout's order must reject. A pinout that gives SCAN_OUT the
# 16 mA pad must fail on the built 4 mA pads.
pad_list_scratch := $(HANDOFF_BUILD)/pad_list_selftest
pad-list-selftest:
	rm -rf $(pad_list_scratch)
	mkdir -p $(pad_list_scratch)
	PAD_DB=$(PAD_LIST_DB) PAD_MOVED=u_pad_lval PAD_SHIFT_UM="0 542.5" PAD_MOVED_DB=$(pad_list_scratch)/moved.odb \
	  openroad -no_init -no_splash -exit scripts/handoff/move_pad.tcl > $(pad_list_scratch)/move.log 2>&1
	grep -c "^move_pad: .* moved by" $(pad_list_scratch)/move.log | grep -qx 2
	if $(handoff_make) pad-list PAD_LIST_DB=$(pad_list_scratch)/moved.odb HANDOFF_BUILD=$(pad_list_scratch)/moved \
	     > $(pad_list_scratch)/moved.log 2>&1; then \
	  echo "FAIL pad-list-selftest: the check passed a moved pad"; exit 1; fi
	grep "^pad_list: west position 9: D\[4\], the pinout gives LVAL" $(pad_list_scratch)/moved.log
	grep "^FAIL pad_list" $(pad_list_scratch)/moved.log
	sed 's/^\(SCAN_OUT  *out  *\)sg13g2_IOPadOut4mA/\1sg13g2_IOPadOut16mA/' $(PAD_LIST_SPEC) \
	  > $(pad_list_scratch)/interface.rst
	! cmp -s $(PAD_LIST_SPEC) $(pad_list_scratch)/interface.rst
	if $(handoff_make) pad-list PAD_LIST_SPEC=$(pad_list_scratch)/interface.rst HANDOFF_BUILD=$(pad_list_scratch)/spec \
	     > $(pad_list_scratch)/spec.log 2>&1; then \
	  echo "FAIL pad-list-selftest: the check passed a wrong pad cell"; exit 1; fi
	grep "^pad_list: SCAN_OUT\[0\]: pad cell sg13g2_IOPadOut4mA, the pinout gives sg13g2_IOPadOut16mA" \
	  $(pad_list_scratch)/spec.log
	grep "^FAIL pad_list" $(pad_list_scratch)/spec.log
	@echo "PASS pad_list_selftest: the check fails on a moved pad and on a wrong pad cell"

# ============================================================================
# Excepted endpoints of every level and mode
# ============================================================================
# Each level's routed netlist and slow-corner parasitics come from its
# signoff run. EXCEPTION_RUNS names those runs in the document.
EXCEPTION_RUNS ?= ccl_chip=top-30 object_labeler=flow-16 defect_labeler=flow-16

exception_levels := ccl_chip object_labeler defect_labeler
exception_modes  := func shift mbist
exception_kit     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
exception_signoff = $(or $(SIGNOFF_OUT_$(1)),$(BUILD)/signoff/$(1))
exception_run     = $(patsubst $(1)=%,%,$(filter $(1)=%,$(EXCEPTION_RUNS)))

exception_liberty_partition := \
  $(exception_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,512x32 256x32,$(exception_kit)/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
exception_liberty_ccl_chip := $(exception_liberty_partition) \
  $(exception_kit)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach level,object_labeler defect_labeler,$(BUILD)/$(level)/views/$(level)_slow.lib)
exception_liberty_object_labeler := $(exception_liberty_partition)
exception_liberty_defect_labeler := $(exception_liberty_partition)

define exception_rules
.PHONY: exception-endpoints-$(1)-$(2)
exception-endpoints-$(1)-$(2):
	mkdir -p $(HANDOFF_BUILD)/exceptions
	rm -f $(HANDOFF_BUILD)/exceptions/$(1)_$(2).tsv
	EXCEPTION_TOP=$(1) EXCEPTION_MODE=$(2) EXCEPTION_SDC=flow/$(1)/$(2).sdc \
	EXCEPTION_NETLIST=$(call exception_signoff,$(1))/layout/final.v \
	EXCEPTION_SPEF=$(call exception_signoff,$(1))/parasitics/slow_1p08V_125C.spef \
	EXCEPTION_LIBERTY="$(exception_liberty_$(1))" \
	EXCEPTION_OUT=$(HANDOFF_BUILD)/exceptions/$(1)_$(2).tsv \
	  timeout 3600 sta -no_init -no_splash -exit -threads 1 scripts/handoff/exception_endpoints.tcl \
	  > $(HANDOFF_BUILD)/exceptions/$(1)_$(2).log 2>&1 \
	  || { grep "^FAIL" $(HANDOFF_BUILD)/exceptions/$(1)_$(2).log \
	       || echo "FAIL exception_endpoints $(2): sta stopped, see $(HANDOFF_BUILD)/exceptions/$(1)_$(2).log"; exit 1; }
	grep "^PASS exception_endpoints" $(HANDOFF_BUILD)/exceptions/$(1)_$(2).log
endef
$(foreach level,$(exception_levels),$(foreach mode,$(exception_modes),\
  $(eval $(call exception_rules,$(level),$(mode)))))

# The counts of each level replace its part of doc/exceptions.rst, between
# the two comments that mark it.
.PHONY: exception-table
exception-table: $(foreach level,$(exception_levels),$(addprefix exception-endpoints-$(level)-,$(exception_modes)))
	$(PYTHON) scripts/handoff/exception_table.py doc/exceptions.rst \
	  $(foreach level,$(exception_levels),\
	    $(level)=$(call exception_run,$(level))=$(call exception_signoff,$(level))/report.json) \
	  -- $(foreach level,$(exception_levels),$(foreach mode,$(exception_modes),\
	    $(level):$(mode)=$(HANDOFF_BUILD)/exceptions/$(level)_$(mode).tsv))

# A count file cut before its closing line, and a session without the
# parasitics it names, must both fail.
exception_scratch := $(HANDOFF_BUILD)/exception_table_selftest
.PHONY: exception-table-selftest
exception-table-selftest:
	rm -rf $(exception_scratch)
	mkdir -p $(exception_scratch)
	cp doc/exceptions.rst $(exception_scratch)/exceptions.rst
	printf 'mode\tsite\tcommand\tmatched\tchanged\tchanged_setup\tchanged_hold\nfunc\tfunc.sdc:19\tset_case_analysis\t-\t5307\t5103\t2700\n' \
	  > $(exception_scratch)/cut.tsv
	if $(PYTHON) scripts/handoff/exception_table.py $(exception_scratch)/exceptions.rst \
	     object_labeler=selftest=$(call exception_signoff,object_labeler)/report.json \
	     -- $(foreach mode,$(exception_modes),object_labeler:$(mode)=$(exception_scratch)/cut.tsv) \
	     > $(exception_scratch)/cut.log 2>&1; then \
	  echo "FAIL exception-table-selftest: the table took a cut count file"; exit 1; fi
	grep "^FAIL exception_table: .*cut.tsv: no closing total line" $(exception_scratch)/cut.log
	cmp -s doc/exceptions.rst $(exception_scratch)/exceptions.rst
	if $(handoff_make) exception-endpoints-object_labeler-func HANDOFF_BUILD=$(exception_scratch) \
	     SIGNOFF_OUT_object_labeler=$(exception_scratch)/signoff > $(exception_scratch)/missing.log 2>&1; then \
	  echo "FAIL exception-table-selftest: the count ran without its netlist"; exit 1; fi
	grep "^FAIL exception_endpoints func: .*final.v is missing" $(exception_scratch)/missing.log
	@echo "PASS exception_table_selftest: the counts fail on a cut count file and on a missing netlist"

# ============================================================================
# Delivered constraints
# ============================================================================
# Each level's SDC of each mode, with the files it sources inlined and the
# port budgets' reference pins resolved on the routed netlist, is read back
# alone in a fresh session and must give the committed SDC's worst slacks.
# A partition is resolved with its three corners loaded, so that one
# reference pin serves all of them. The top has generated clocks, whose
# latency mixes corners in one session, and is read one corner a session.
sdc_kit       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
sdc_work      = $(HANDOFF_BUILD)/sdc
sdc_corners   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
sdc_sram      = $(foreach size,512x32 256x32,$(sdc_kit)/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_$(1).lib)
sdc_cells     = $(sdc_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
sdc_sram_slow_1p08V_125C := $(call sdc_sram,slow_1p08V_125C)
sdc_sram_typ_1p20V_25C   := $(call sdc_sram,typ_1p20V_25C)
sdc_sram_fast_1p32V_m40C := $(call sdc_sram,fast_1p32V_m55C)
sdc_io_slow_1p08V_125C   := $(sdc_kit)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sdc_io_typ_1p20V_25C     := $(sdc_kit)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
sdc_io_fast_1p32V_m40C   := $(sdc_kit)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
sdc_view_slow_1p08V_125C := slow
sdc_view_typ_1p20V_25C   := typ
sdc_view_fast_1p32V_m40C := fast
sdc_signoff   = $(or $(SIGNOFF_OUT_$(1)),$(BUILD)/signoff/$(1))
sdc_libs_partition = $(call sdc_cells,$(1)) $(sdc_sram_$(1))
sdc_libs_ccl_chip  = $(call sdc_libs_partition,$(1)) $(sdc_io_$(1)) \
                     $(foreach level,object_labeler defect_labeler,$(BUILD)/$(level)/views/$(level)_$(sdc_view_$(1)).lib)
sdc_entry     = $(1) {$(2)} $(call sdc_signoff,$(3))/parasitics/$(1).spef

# resolve_sdc LEVEL MODE SDC_CORNERS OUT SOURCE
define resolve_sdc
	SDC_LEVEL=$(1) SDC_SOURCE=$(5) SDC_NETLIST=$(call sdc_signoff,$(1))/layout/final.v \
	  SDC_CORNERS="$(3)" SDC_OUT=$(4) SDC_STEP=write sta -no_init -exit scripts/handoff/resolve_sdc.tcl
	SDC_LEVEL=$(1) SDC_SOURCE=$(5) SDC_NETLIST=$(call sdc_signoff,$(1))/layout/final.v \
	  SDC_CORNERS="$(3)" SDC_OUT=$(4) SDC_STEP=check sta -no_init -exit scripts/handoff/resolve_sdc.tcl \
	  | tee $(4).check
	grep -q "^PASS resolve_sdc" $(4).check
endef

define sdc_partition_rules
.PHONY: delivered-sdc-$(1)-$(2)
delivered-sdc-$(1)-$(2):
	mkdir -p $(sdc_work)/$(1)
	rm -f $(sdc_work)/$(1)/$(2).sdc*
	$(call resolve_sdc,$(1),$(2),$(foreach corner,$(sdc_corners),$(call sdc_entry,$(corner),$(call sdc_libs_partition,$(corner)),$(1))),$(sdc_work)/$(1)/$(2).sdc,flow/$(1)/$(2).sdc)
endef

# sdc_chip_corner MODE CORNER
define sdc_chip_corner
$(call resolve_sdc,ccl_chip,$(1),$(call sdc_entry,$(2),$(call sdc_libs_ccl_chip,$(2)),ccl_chip),$(sdc_work)/ccl_chip/$(1).sdc,flow/ccl_chip/$(1).sdc)
	mv $(sdc_work)/ccl_chip/$(1).sdc.check $(sdc_work)/ccl_chip/$(1).sdc.check_$(2)
endef

define sdc_chip_rules
.PHONY: delivered-sdc-ccl_chip-$(1)
delivered-sdc-ccl_chip-$(1):
	mkdir -p $(sdc_work)/ccl_chip
	rm -f $(sdc_work)/ccl_chip/$(1).sdc*
$(call sdc_chip_corner,$(1),slow_1p08V_125C)
$(call sdc_chip_corner,$(1),typ_1p20V_25C)
$(call sdc_chip_corner,$(1),fast_1p32V_m40C)
endef

$(foreach level,object_labeler defect_labeler,$(foreach mode,func shift mbist,$(eval $(call sdc_partition_rules,$(level),$(mode)))))
$(foreach mode,func shift mbist,$(eval $(call sdc_chip_rules,$(mode))))

.PHONY: delivered-sdc delivered-sdc-selftest
delivered-sdc: $(foreach level,object_labeler defect_labeler ccl_chip,$(addprefix delivered-sdc-$(level)-,func shift mbist))

# A delivered file whose reference pin names another register must fail the
# read-back, and so must one that still sources the helper.
SDC_SELFTEST_LEVEL ?= object_labeler
sdc_scratch := $(HANDOFF_BUILD)/sdc_selftest
sdc_selftest_check = SDC_LEVEL=$(SDC_SELFTEST_LEVEL) SDC_SOURCE=flow/$(SDC_SELFTEST_LEVEL)/func.sdc \
  SDC_NETLIST=$(call sdc_signoff,$(SDC_SELFTEST_LEVEL))/layout/final.v \
  SDC_CORNERS="$(foreach corner,$(sdc_corners),$(call sdc_entry,$(corner),$(call sdc_libs_partition,$(corner)),$(SDC_SELFTEST_LEVEL)))" \
  SDC_OUT=$(sdc_scratch)/$(1).sdc SDC_STEP=check sta -no_init -exit scripts/handoff/resolve_sdc.tcl \
  > $(sdc_scratch)/$(1).log 2>&1
delivered-sdc-selftest: delivered-sdc-$(SDC_SELFTEST_LEVEL)-func
	rm -rf $(sdc_scratch)
	mkdir -p $(sdc_scratch)
	other=$$(grep -m1 -oE 'sg13g2_sdfrbpq_1 +\\[^ ]+' $(call sdc_signoff,$(SDC_SELFTEST_LEVEL))/layout/final.v | sed 's/.*\\//'); \
	sed -E "s|-reference_pin \[get_pins \{[^}]*\}\]|-reference_pin [get_pins {$$other/CLK}]|" \
	  $(sdc_work)/$(SDC_SELFTEST_LEVEL)/func.sdc > $(sdc_scratch)/moved.sdc
	! cmp -s $(sdc_work)/$(SDC_SELFTEST_LEVEL)/func.sdc $(sdc_scratch)/moved.sdc
	cp $(sdc_work)/$(SDC_SELFTEST_LEVEL)/func.sdc.slack $(sdc_scratch)/moved.sdc.slack
	if $(call sdc_selftest_check,moved); then \
	  echo "FAIL delivered-sdc-selftest: the read-back passed a moved reference pin"; exit 1; fi
	grep "^FAIL resolve_sdc .*worst slacks" $(sdc_scratch)/moved.log
	{ echo "source /opt/signoff/sdc.tcl"; cat $(sdc_work)/$(SDC_SELFTEST_LEVEL)/func.sdc; } > $(sdc_scratch)/helper.sdc
	cp $(sdc_work)/$(SDC_SELFTEST_LEVEL)/func.sdc.slack $(sdc_scratch)/helper.sdc.slack
	if $(call sdc_selftest_check,helper); then \
	  echo "FAIL delivered-sdc-selftest: the read-back passed a file that sources the helper"; exit 1; fi
	grep "^FAIL resolve_sdc .*sources another file" $(sdc_scratch)/helper.log
	@echo "PASS delivered_sdc_selftest: the read-back fails on a moved reference pin and on a sourced helper"

# ============================================================================
# Test clock mux arcs in func
# ============================================================================
# Which endpoints the disabled A1 to X arcs of func.sdc change, and through
# which mux pin, on the top's signoff netlist and slow-corner parasitics.
.PHONY: mux-arc-trace
mux-arc-trace:
	mkdir -p $(HANDOFF_BUILD)
	rm -f $(HANDOFF_BUILD)/mux_arc_trace.tsv
	TRACE_NETLIST=$(call exception_signoff,ccl_chip)/layout/final.v \
	TRACE_SPEF=$(call exception_signoff,ccl_chip)/parasitics/slow_1p08V_125C.spef \
	TRACE_LIBERTY="$(exception_liberty_ccl_chip)" TRACE_OUT=$(HANDOFF_BUILD)/mux_arc_trace.tsv \
	  sta -no_init -no_splash -exit -threads 1 scripts/handoff/mux_arc_trace.tcl \
	  > $(HANDOFF_BUILD)/mux_arc_trace.log 2>&1 || { tail -3 $(HANDOFF_BUILD)/mux_arc_trace.log; exit 1; }
	grep "^PASS mux_arc_trace" $(HANDOFF_BUILD)/mux_arc_trace.log
