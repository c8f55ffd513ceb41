# ============================================================================
# bist.mk : BIST results report and hand-off manifest
# ============================================================================
BUILD     ?= build
PYTHON    ?= python3
OWN_BUILD ?= $(BUILD)/scripts
HANDOFF   ?= $(BUILD)/handoff

# The report reads signoff's bench and gatesim logs of the top, in
# build/signoff/ccl_chip, or in the folder that BIST_SIGNOFF names.
BIST_SIGNOFF ?= $(BUILD)/signoff/ccl_chip
bist_out      = $(OWN_BUILD)/handoff
bist_case     = tests/cases/bist.hdr.hex
bist_limits   = signoff/ccl_chip.limits.toml
bist_report   = $(PYTHON) scripts/handoff/bist_report.py --case $(bist_case) --limits $(bist_limits)
bist_logs     = bench/run.test=bist.log \
                $(foreach start,seed1 seed2 seed3 ones,gatesim/final/run.test=bist.$(start).log)

# ============================================================================
# BIST results
# ============================================================================

.PHONY: bist-report bist-report-selftest
bist-report:
	$(bist_report) --signoff $(BIST_SIGNOFF) --out $(bist_out)/bist_report.rst

# Copies of the five logs must give a report. One copy with its figure line
# garbled, one cut after its third line and one without its RTL log must
# each fail.
bist_scratch = $(OWN_BUILD)/bist_report_selftest
bist-report-selftest:
	rm -rf $(bist_scratch)
	for copy in intact garbled cut missing; do \
	  mkdir -p $(bist_scratch)/$$copy/bench $(bist_scratch)/$$copy/gatesim/final; \
	  for log in $(bist_logs); do cp $(BIST_SIGNOFF)/$$log $(bist_scratch)/$$copy/$$log; done; \
	done
	sed -i 's/^FIGURE bist_cycles \([0-9]*\)$$/FIGURE bist_cycles \1 cycles/' \
	  $(bist_scratch)/garbled/gatesim/final/run.test=bist.seed2.log
	! cmp -s $(bist_scratch)/intact/gatesim/final/run.test=bist.seed2.log \
	  $(bist_scratch)/garbled/gatesim/final/run.test=bist.seed2.log
	head -n 3 $(bist_scratch)/intact/gatesim/final/run.test=bist.ones.log \
	  > $(bist_scratch)/cut/gatesim/final/run.test=bist.ones.log
	rm $(bist_scratch)/missing/bench/run.test=bist.log
	$(bist_report) --signoff $(bist_scratch)/intact --out $(bist_scratch)/intact.rst > $(bist_scratch)/intact.log 2>&1 \
	  || { cat $(bist_scratch)/intact.log; echo "FAIL bist-report-selftest: the intact logs gave no report"; exit 1; }
	for copy in garbled cut missing; do \
	  if $(bist_report) --signoff $(bist_scratch)/$$copy --out $(bist_scratch)/$$copy.rst \
	       > $(bist_scratch)/$$copy.log 2>&1; then \
	    echo "FAIL bist-report-selftest: the report passed the $$copy logs"; exit 1; fi; \
	done
	grep "^FAIL bist_report: .*seed2.log:[0-9]*: unparsed line: FIGURE bist_cycles" $(bist_scratch)/garbled.log
	grep "^FAIL bist_report: .*ones.log: 0 BENCH verdicts" $(bist_scratch)/cut.log
	grep "^FAIL bist_report: .*run.test=bist.log is missing" $(bist_scratch)/missing.log
	@echo "PASS bist_report_selftest: the report fails on a garbled line, a cut log and a missing log"

# ============================================================================
# Manifest
# ============================================================================
# Every file of the hand-off, and the pad list, scan and BIST reports where
# they have been written, with size and SHA-256.
MANIFEST_REPORTS ?= pad_list=$(bist_out)/pads.* \
                    scan=$(OWN_BUILD)/atpg/*.rst \
                    scan=$(OWN_BUILD)/atpg/*.txt \
                    bist=$(bist_out)/bist_report.rst
manifest_reports  = $(foreach report,$(MANIFEST_REPORTS),--report '$(report)')

.PHONY: manifest manifest-selftest
manifest:
	$(PYTHON) scripts/handoff/manifest.py --handoff $(HANDOFF) $(manifest_reports) --out $(bist_out)

# A complete hand-off of small stand-in files must pass with the digest that
# sha256sum gives. The same tree without one SPEF, and with an empty SDC,
# must each fail.
manifest_scratch = $(OWN_BUILD)/manifest_selftest
manifest_names   = LEVEL.gds LEVEL.lef LEVEL.v LEVEL_slow.lib LEVEL_typ.lib LEVEL_fast.lib \
                   LEVEL_slow_1p08V_125C.spef LEVEL_typ_1p20V_25C.spef LEVEL_fast_1p32V_m40C.spef \
                   func.sdc shift.sdc mbist.sdc
manifest-selftest:
	rm -rf $(manifest_scratch)
	for copy in complete short empty; do \
	  for level in object_labeler defect_labeler ccl_chip; do \
	    mkdir -p $(manifest_scratch)/$$copy/$$level; \
	    for name in $(manifest_names); do \
	      file=$$(echo $$name | sed "s/LEVEL/$$level/"); echo "$$level $$file" > $(manifest_scratch)/$$copy/$$level/$$file; \
	    done; \
	  done; \
	done
	echo "bist" > $(manifest_scratch)/bist_report.rst
	rm $(manifest_scratch)/short/ccl_chip/ccl_chip_typ_1p20V_25C.spef
	: > $(manifest_scratch)/empty/defect_labeler/mbist.sdc
	$(PYTHON) scripts/handoff/manifest.py --handoff $(manifest_scratch)/complete \
	  --report "bist=$(manifest_scratch)/bist_report.rst" --report "scan=$(manifest_scratch)/none*" \
	  --out $(manifest_scratch)/complete.out > $(manifest_scratch)/complete.log 2>&1 \
	  || { cat $(manifest_scratch)/complete.log; echo "FAIL manifest-selftest: the complete tree failed"; exit 1; }
	grep -q "^hand-off,object_labeler/object_labeler.gds,GDS,[0-9]*,$$(sha256sum < $(manifest_scratch)/complete/object_labeler/object_labeler.gds | cut -d' ' -f1)$$" \
	  $(manifest_scratch)/complete.out/manifest.csv
	grep -q "^report,.*bist_report.rst,bist," $(manifest_scratch)/complete.out/manifest.csv
	grep -q "^manifest: report scan .* is not present" $(manifest_scratch)/complete.log
	for copy in short empty; do \
	  if $(PYTHON) scripts/handoff/manifest.py --handoff $(manifest_scratch)/$$copy --out $(manifest_scratch)/$$copy.out \
	       > $(manifest_scratch)/$$copy.log 2>&1; then \
	    echo "FAIL manifest-selftest: the manifest passed the $$copy tree"; exit 1; fi; \
	done
	grep "^manifest: ccl_chip/ccl_chip_typ_1p20V_25C.spef (SPEF typ_1p20V_25C) is missing" $(manifest_scratch)/short.log
	grep "^manifest: defect_labeler/mbist.sdc (SDC mbist) is empty" $(manifest_scratch)/empty.log
	grep "^FAIL manifest" $(manifest_scratch)/short.log $(manifest_scratch)/empty.log
	@echo "PASS manifest_selftest: the manifest fails on a missing SPEF and an empty SDC"
