FLAT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_TOP_OUT ?= build/signoff/trg_top
FLAT_SECTOR_OUT ?= build/signoff/trg_sector
FLAT_KIT ?= build/kit
FLAT_WORK ?= build/flat_timing
FLAT_THREADS ?= 2
FLAT_RUNS = func:ss_100C_1v60 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95

.PHONY: flat-timing

# FLAT TIMING
# One sta session for each mode and corner, on the sign-off outputs of both levels. Every session
# runs even after an earlier one fails, so the summary always has all four rows.
flat-timing:
	cd $(FLAT_PROJECT) && rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK) && failed=0 && \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_WORK)/$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SECTOR_OUT=$(FLAT_SECTOR_OUT) \
	  FLAT_KIT=$(FLAT_KIT) FLAT_REPORT=$(FLAT_WORK)/$${mode}_$$corner.rpt FLAT_SUMMARY=$(FLAT_WORK)/summary.txt \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(FAIL|FLAT TIMING)' $$log \
	    || { echo "FAIL $$mode $$corner: sta stopped without a result, see $$log" | tee -a $(FLAT_WORK)/summary.txt; failed=1; }; \
	done && \
	if [ $$failed = 0 ]; then verdict=PASS; else verdict=FAIL; fi && \
	echo "FLAT TIMING $$verdict" >> $(FLAT_WORK)/summary.txt && \
	cat $(FLAT_WORK)/summary.txt && \
	[ $$verdict = PASS ]
