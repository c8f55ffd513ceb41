# ============================================================================
# rules.mk : stuck-at patterns and fault coverage of the chip
# ============================================================================

BUILD     ?= build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

atpg_netlist   = $(or $(SIGNOFF_OUT_$(1)),$(BUILD)/signoff/$(1))/layout/final.v

ATPG_BUILD    ?= $(BUILD)/scripts/atpg
ATPG_NETLISTS ?= $(or $(CHIP_NETLIST),$(call atpg_netlist,ccl_chip)) \
                 $(call atpg_netlist,object_labeler) $(call atpg_netlist,defect_labeler)
ATPG_LIBERTY  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_THREADS  ?= 4
ATPG_SAMPLE   ?= 8
ATPG_SEED     ?= 1

atpg_sources := scripts/atpg/model.py scripts/atpg/atpg.py scripts/atpg/sat.py scripts/atpg/fault_sim.cpp
atpg_report  := $(ATPG_BUILD)/report.txt
atpg_sim     := $(ATPG_BUILD)/bin/fault_sim

.PHONY: atpg atpg-selftest

# ============================================================================
# Patterns, coverage and the gate-level check
# ============================================================================

atpg: $(atpg_report)
	scripts/atpg/gate_check.sh $(ATPG_BUILD) $(ATPG_NETLISTS)

$(atpg_sim): scripts/atpg/fault_sim.cpp
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -o $@ $<

# The chains are traced and the netlists flattened by the scan shift check's
# own script, so both checks read the same chip.
$(atpg_report): $(ATPG_NETLISTS) $(atpg_sources) $(atpg_sim)
	@$(PYTHON) -c "import pysat" 2> /dev/null || { echo "FAIL atpg: python-sat is not installed"; exit 1; }
	rm -f $@
	scripts/scan_shift/run.sh --trace-only ccl_chip $(ATPG_BUILD)/trace $(ATPG_NETLISTS)
	$(PYTHON) scripts/atpg/model.py $(ATPG_BUILD)/trace/flat.json ccl_chip $(ATPG_LIBERTY) $(ATPG_BUILD)
	$(PYTHON) scripts/atpg/atpg.py $(ATPG_BUILD) --fault-sim $(atpg_sim) --threads $(ATPG_THREADS) \
	  --sample $(ATPG_SAMPLE) --seed $(ATPG_SEED)

# ============================================================================
# Self-test
# ============================================================================
# A copy of the top's netlist holds one input pin of a gate at the value of a
# fault that the simulator reports found by a sample pattern, so that pattern
# must fail on it. A response file with one expected bit inverted must fail
# on the good netlists as well.
atpg_scratch := $(ATPG_BUILD)/selftest

atpg-selftest: $(atpg_report)
	rm -rf $(atpg_scratch)
	mkdir -p $(atpg_scratch)/fault $(atpg_scratch)/response
	$(PYTHON) scripts/atpg/inject.py $(ATPG_BUILD) $(firstword $(ATPG_NETLISTS)) $(atpg_scratch)/fault \
	  > $(atpg_scratch)/fault/inject.log
	cat $(atpg_scratch)/fault/inject.log
	if scripts/atpg/gate_check.sh $(atpg_scratch)/fault $(atpg_scratch)/fault/final.v \
	     $(wordlist 2,$(words $(ATPG_NETLISTS)),$(ATPG_NETLISTS)) > $(atpg_scratch)/fault/run.log 2>&1; then \
	  echo "FAIL atpg-selftest: the patterns passed a netlist with a detected fault"; exit 1; fi
	grep "^FAIL scan_test: .* bits differ" $(atpg_scratch)/fault/run.log
	grep "^scan_test: pattern $$(sed -n 's/^inject: .* pattern \([0-9]*\)$$/\1/p' $(atpg_scratch)/fault/inject.log) differs" \
	  $(atpg_scratch)/fault/run.log
	$(PYTHON) scripts/atpg/inject.py --response $(ATPG_BUILD) $(firstword $(ATPG_NETLISTS)) $(atpg_scratch)/response
	! cmp -s $(ATPG_BUILD)/unload.mem $(atpg_scratch)/response/unload.mem
	if scripts/atpg/gate_check.sh $(atpg_scratch)/response $(ATPG_NETLISTS) > $(atpg_scratch)/response/run.log 2>&1; then \
	  echo "FAIL atpg-selftest: the check passed an inverted expected bit"; exit 1; fi
	grep "^FAIL scan_test: 1 of .* bits differ" $(atpg_scratch)/response/run.log
	@echo "PASS atpg_selftest: the check fails on a netlist with a detected fault and on an inverted response bit"
