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
EXCEPTION_RUNS ?= ccl_chip=top-27 object_labeler=flow-14 defect_labeler=flow-14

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
