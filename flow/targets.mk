ROUTED_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ROUTED_TOP_ODB ?= $(ROUTED_PROJECT)/build/trg_top/results/6_final.odb
ROUTED_SECTOR_ODB ?= $(ROUTED_PROJECT)/build/trg_sector/results/6_final.odb
ROUTED_CHECK = openroad -python -no_splash -exit $(ROUTED_PROJECT)/scripts/check_floorplan.py --routed \
  --rtl $(ROUTED_PROJECT)/rtl
IR_TOP_REPORT ?= $(ROUTED_PROJECT)/build/signoff/trg_top/report.json
IR_SECTOR_REPORT ?= $(ROUTED_PROJECT)/build/signoff/trg_sector/report.json

.PHONY: check-routed check-routed-sector check-routed-top check-ir-split

# ROUTED DATABASES
# The checks read the final databases and never start a flow, so a missing one fails the check.
check-routed-sector:
	$(ROUTED_CHECK) --level sector --config $(ROUTED_PROJECT)/flow/trg_sector/config.mk --odb $(ROUTED_SECTOR_ODB)

check-routed-top:
	$(ROUTED_CHECK) --level top --config $(ROUTED_PROJECT)/flow/trg_top/config.mk --odb $(ROUTED_TOP_ODB)

check-routed: check-routed-sector check-routed-top

# IR DROP OF BOTH LEVELS
check-ir-split:
	python3 $(ROUTED_PROJECT)/scripts/check_ir_split.py --top $(IR_TOP_REPORT) --sector $(IR_SECTOR_REPORT)

# ANTENNAS THROUGH BOTH LEVELS
# The merged GDS with the partitions' and the SRAMs' own layout, which the top's check_antennas does
# not see. The case has three gates over the bare ratio on met4, one with a diode that only met5
# joins and one whose wire meets its contact on the pin datatype, and must fail with exactly those.
ANTENNA_TLEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_TOP_GDS ?= $(ROUTED_PROJECT)/build/trg_top/results/6_final.gds
ANTENNA_REPORT ?= $(ROUTED_PROJECT)/build/trg_top/reports/antenna_flat.lyrdb
ANTENNA_THREADS ?= 4
ANTENNA_CASE := $(ROUTED_PROJECT)/build/antenna_case

.PHONY: check-antenna check-antenna-case
check-antenna:
	mkdir -p $(dir $(ANTENNA_REPORT))
	python3 $(ROUTED_PROJECT)/scripts/check_antenna_flat.py --gds $(ANTENNA_TOP_GDS) --top trg_top \
	  --tlef $(ANTENNA_TLEF) --report $(ANTENNA_REPORT) --threads $(ANTENNA_THREADS)

check-antenna-case:
	mkdir -p $(ANTENNA_CASE)
	klayout -b -r $(ROUTED_PROJECT)/scripts/antenna_case.py -rd output=$(ANTENNA_CASE)/case.gds
	! python3 $(ROUTED_PROJECT)/scripts/check_antenna_flat.py --gds $(ANTENNA_CASE)/case.gds --top antenna_case \
	  --tlef $(ANTENNA_TLEF) --report $(ANTENNA_CASE)/case.lyrdb > $(ANTENNA_CASE)/case.log
	cat $(ANTENNA_CASE)/case.log
	test "$$(grep -c '^FAIL antenna met4 no diffusion: cell antenna_case at (0.55 \(0\|20\|60\).20) (100.60' \
	  $(ANTENNA_CASE)/case.log)" = 3
	grep -q '^FAIL antenna: 3 violations in antenna_case' $(ANTENNA_CASE)/case.log
