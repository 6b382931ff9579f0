SCAN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_SECTOR_ODB ?= $(SCAN_PROJECT)/build/trg_sector/results/3_place.odb
SCAN_TOP_ODB ?= $(SCAN_PROJECT)/build/trg_top/results/3_place.odb
SCAN_SHIFT = bash $(SCAN_PROJECT)/scripts/scan_shift.sh

.PHONY: scan-shift-sector scan-shift-top scan-shift-swap

# SCAN SHIFT
# The placed databases are prerequisites without a rule, so a missing one stops make and no flow
# is started from here.
scan-shift-sector: $(SCAN_SECTOR_ODB)
	SCAN_SECTOR_ODB=$(SCAN_SECTOR_ODB) $(SCAN_SHIFT) sector

scan-shift-top: $(SCAN_SECTOR_ODB) $(SCAN_TOP_ODB)
	SCAN_SECTOR_ODB=$(SCAN_SECTOR_ODB) SCAN_TOP_ODB=$(SCAN_TOP_ODB) $(SCAN_SHIFT) top

# The partition with two scan inputs swapped must fail on a chain (status 1). Status 2, a missing
# netlist or a compile error, fails this target too.
scan-shift-swap: $(SCAN_SECTOR_ODB)
	SCAN_SECTOR_ODB=$(SCAN_SECTOR_ODB) $(SCAN_SHIFT) sector --swap; test $$? -eq 1

# SCAN INPUTS
# The functional constraints drop setup from scan_in, which holds only while every scan input
# reaches scan data pins alone, each enabled by scan_en. Both levels are checked on their databases.
.PHONY: check-scan-inputs
check-scan-inputs: $(SCAN_SECTOR_ODB) $(SCAN_TOP_ODB)
	CHECK_ODB=$(SCAN_SECTOR_ODB) openroad -no_splash -exit $(SCAN_PROJECT)/scripts/check_scan_inputs.tcl
	CHECK_ODB=$(SCAN_TOP_ODB) openroad -no_splash -exit $(SCAN_PROJECT)/scripts/check_scan_inputs.tcl
