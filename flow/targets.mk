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
