# LATE CHANGE
# The frozen sources stay as they are, so that make still rebuilds the frozen database. The change is
# a set of patches in eco/, applied to a copy under build/eco/src that is laid out like the checkout,
# and the cases are generated there by the patched generator.
ECO_WORK := $(CURDIR)/build/eco
ECO_SOURCES := $(ECO_WORK)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch
ECO_COPIED := rtl tb model tests scripts constraints flow designs design.json

# signoff runs from the checkout, so the design files of its configurations name the copy from there.
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -R $(ECO_COPIED) $(ECO_SOURCES)
	for file in $(ECO_PATCHES); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SOURCES) -i $(CURDIR)/$$file || exit 1; \
	done
	cd $(ECO_SOURCES) && python3 scripts/gen_cases.py
	sed -E 's#"(rtl|tb|tests|model)/#"build/eco/src/\1/#' $(ECO_SOURCES)/designs/trg_sector.json \
	  > $(ECO_SOURCES)/designs/trg_sector_eco.json
	sed -E 's#"(rtl|tb|tests|model)/#"build/eco/src/\1/#' $(ECO_SOURCES)/design.json \
	  > $(ECO_SOURCES)/designs/trg_top_eco.json

# Synthesis of the patched partition with the frozen flow's settings. Its netlist gives the change's
# figures and the fan-in cones that the ECO copies into the routed database.
ECO_SECTOR_WORK ?= $(ECO_WORK)/trg_sector

.PHONY: eco-synth eco-synth-netlist
eco-synth: eco-sources
	$(MAKE) --no-print-directory eco-synth-netlist

eco-synth-netlist:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ECO_SOURCES)/flow/trg_sector/config.mk \
	  WORK_HOME=$(ECO_SECTOR_WORK) \
	  RESULTS_DIR=$(ECO_SECTOR_WORK)/results \
	  LOG_DIR=$(ECO_SECTOR_WORK)/logs \
	  REPORTS_DIR=$(ECO_SECTOR_WORK)/reports \
	  OBJECTS_DIR=$(ECO_SECTOR_WORK)/objects \
	  NUM_CORES=$(NUM_CORES) \
	  do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO_SECTOR_WORK)/results/1_2_yosys.v $(ECO_SECTOR_WORK)/results/1_synth.v

# ECO LAYOUT
# The changed cones are copied into the frozen routed database, and every signal net is routed
# again around the locked old cells (ECO_REROUTE=changed routes only the nets whose pins changed).
# The result is written as the fill stage of its own work folder, where the flow's final report
# and GDS merge finish it like any partition. A rehearsal sets ECO_FROZEN_ODB and ECO_LAYOUT_WORK to a copy elsewhere.
ECO_THREADS := $(FLOW_THREADS)
ECO_FROZEN_ODB ?= $(CURDIR)/build/trg_sector/results/6_final.odb
ECO_LAYOUT_WORK ?= $(ECO_SECTOR_WORK)
ECO_SYNTH_NETLIST ?= $(ECO_SECTOR_WORK)/results/1_synth.v
ECO_REROUTE ?= all
ECO_DENSITY ?= 0.30
ECO_ROUTE_ITERATIONS ?= 25
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/trg_sector/config.mk \
  WORK_HOME=$(ECO_LAYOUT_WORK) \
  RESULTS_DIR=$(ECO_LAYOUT_WORK)/results \
  LOG_DIR=$(ECO_LAYOUT_WORK)/logs \
  REPORTS_DIR=$(ECO_LAYOUT_WORK)/reports \
  OBJECTS_DIR=$(ECO_LAYOUT_WORK)/objects \
  NUM_CORES=$(ECO_THREADS)

# The partition's change runs again only when the content of its inputs changes: the frozen
# stages, the patches, the partition's sources and flow, and the ECO scripts and settings. It has four
# stamped stages. The route (synthesis, cones, placement and the capped detailed route) writes a
# database that the scan-enable stage starts from, and that one writes the database that the finish
# (timing repair, the last violations, antennas, fill) starts from; the clean-up stage, report and
# GDS follow. A change to a stage runs that stage and the ones after it. The patched copy of the
# sources is written every time, since the sign-off configurations and the checks read it.
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_ROUTE_INPUTS := $(ECO_PATCHES) $(SECTOR_RTL) designs/trg_sector.json \
  $(sort $(filter-out %/image.tcl %/ci_check.tcl %/ci_grid.tcl, \
    $(wildcard constraints/trg_sector_*.sdc $(SECTOR_FLOW)/*))) \
  $(addprefix flow/eco/,cones.py helpers.tcl scan_insert.tcl sector_eco.tcl)
ECO_ROUTE_HASH := $(shell (echo $(SECTOR_FINAL_HASH) $(ECO_THREADS) $(ECO_REROUTE) $(ECO_DENSITY) \
  $(ECO_ROUTE_ITERATIONS); cat $(ECO_ROUTE_INPUTS)) | sha256sum | cut -c1-16)
ECO_SCAN_HASH := $(shell (echo $(ECO_ROUTE_HASH); cat $(addprefix flow/eco/,finish_setup.tcl sector_scan.tcl)) \
  | sha256sum | cut -c1-16)
ECO_FINISH_HASH := $(shell (echo $(ECO_SCAN_HASH); cat $(addprefix flow/eco/,extract.tcl finish_procs.tcl sector_finish.tcl)) \
  | sha256sum | cut -c1-16)
ECO_SECTOR_HASH := $(shell (echo $(ECO_FINISH_HASH); cat flow/eco/sector_clean.tcl) | sha256sum | cut -c1-16)

.PHONY: eco-sector eco-sector-route eco-sector-layout eco-sector-scan eco-sector-finish eco-sector-clean eco-sector-final
eco-sector: eco-sources
	$(MAKE) --no-print-directory $(ECO_STAMPS)/sector-$(ECO_SECTOR_HASH)

eco-sector-route: eco-sources
	$(MAKE) --no-print-directory $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)

$(ECO_STAMPS)/route-%:
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/*
	$(MAKE) --no-print-directory eco-synth-netlist eco-sector-layout
	touch $@

$(ECO_STAMPS)/scan-%: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
	rm -f $(ECO_STAMPS)/scan-* $(ECO_STAMPS)/finish-* $(ECO_STAMPS)/sector-* $(ECO_STAMPS)/top-*
	$(MAKE) --no-print-directory eco-sector-scan
	touch $@

$(ECO_STAMPS)/finish-%: $(ECO_STAMPS)/scan-$(ECO_SCAN_HASH)
	rm -f $(ECO_STAMPS)/finish-* $(ECO_STAMPS)/sector-* $(ECO_STAMPS)/top-*
	$(MAKE) --no-print-directory eco-sector-finish
	touch $@

$(ECO_STAMPS)/sector-%: $(ECO_STAMPS)/finish-$(ECO_FINISH_HASH)
	rm -f $(ECO_STAMPS)/sector-* $(ECO_STAMPS)/top-*
	$(MAKE) --no-print-directory eco-sector-clean eco-sector-final
	touch $@

ECO_STAGE_ENV = ECO_FROZEN_ODB=$(ECO_FROZEN_ODB) ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
  ECO_FLOW=$(CURDIR)/flow/eco ECO_WORK=$(ECO_LAYOUT_WORK)/eco \
  ECO_REROUTE=$(ECO_REROUTE) ECO_DENSITY=$(ECO_DENSITY) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

# The frozen database is a prerequisite without a rule, so a missing one stops make here and no
# flow is started to build it.
eco-sector-layout: $(ECO_FROZEN_ODB) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_LAYOUT_WORK)/results $(ECO_LAYOUT_WORK)/logs $(ECO_LAYOUT_WORK)/reports
	test $(ECO_SYNTH_NETLIST) -ef $(ECO_LAYOUT_WORK)/results/1_synth.v \
	  || cp $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_WORK)/results/1_synth.v
	rm -f $(ECO_LAYOUT_WORK)/results/6_* $(ECO_LAYOUT_WORK)/eco/eco_detailed_route.odb
	$(ECO_STAGE_ENV) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco/sector_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_LAYOUT_WORK)/eco/eco_detailed_route.odb

eco-sector-scan: $(ECO_FROZEN_ODB) $(ECO_LAYOUT_WORK)/eco/eco_detailed_route.odb
	rm -f $(ECO_LAYOUT_WORK)/results/6_* $(ECO_LAYOUT_WORK)/eco/eco_scan_enable.odb
	$(ECO_STAGE_ENV) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco/sector_scan.tcl RUN_LOG_NAME_STEM=6_0_scan run
	test -f $(ECO_LAYOUT_WORK)/eco/eco_scan_enable.odb

# The finish may end with router violations or antenna nets (FLW-0959, its last statement) once it
# has written the fill stage's database: the clean-up stage routes around them and fails if any are
# left. Any other error that stops the finish fails it; errors that the finish catches, such as
# RSZ-0074, are logged before its end.
eco-sector-finish: $(ECO_FROZEN_ODB) $(ECO_LAYOUT_WORK)/eco/eco_scan_enable.odb
	rm -f $(ECO_LAYOUT_WORK)/results/6_*
	$(ECO_STAGE_ENV) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco/sector_finish.tcl RUN_LOG_NAME_STEM=6_0_finish run \
	  || grep '^\[ERROR' $(ECO_LAYOUT_WORK)/logs/6_0_finish.log | tail -1 | grep -q '^\[ERROR FLW-0959\]'
	cp $(ECO_LAYOUT_WORK)/results/6_1_fill.odb $(ECO_LAYOUT_WORK)/eco/eco_finish.odb
	cp $(ECO_LAYOUT_WORK)/reports/eco_route_drc.rpt $(ECO_LAYOUT_WORK)/eco/finish_drc.rpt

eco-sector-clean: $(ECO_LAYOUT_WORK)/eco/eco_finish.odb $(ECO_LAYOUT_WORK)/eco/finish_drc.rpt
	rm -f $(ECO_LAYOUT_WORK)/results/6_*
	$(ECO_STAGE_ENV) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco/sector_clean.tcl RUN_LOG_NAME_STEM=6_0_clean run
	test -f $(ECO_LAYOUT_WORK)/results/6_1_fill.odb
	cp $(basename $(ECO_FROZEN_ODB)).sdc $(ECO_LAYOUT_WORK)/results/6_1_fill.sdc

eco-sector-final:
	$(ECO_ORFS) do-6_report do-gds

# The frozen check of the changed partition excepts exactly the cells that the ECO stage removed and
# the new flops. The list is committed, so make signoff compares it with the stage's own record.
ECO_FROZEN_LIST = python3 scripts/frozen_except.py --removed $(ECO_LAYOUT_WORK)/eco/removed_cells.txt \
  --out signoff/trg_sector_eco_frozen.toml

.PHONY: eco-frozen-list eco-frozen-check
eco-frozen-list:
	$(ECO_FROZEN_LIST)

eco-frozen-check:
	$(ECO_FROZEN_LIST) --check

# The chains of the ECO database, with the new flops in them, shift like those of the partition.
.PHONY: eco-scan-shift
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-sector SCAN_SECTOR_ODB=$(ECO_LAYOUT_WORK)/results/6_final.odb

# Picture of the changed partition after routing.
.PHONY: eco-sector-image
eco-sector-image:
	ECO_IMAGE_DB=$(ECO_LAYOUT_WORK)/results/6_final.odb ECO_IMAGE=$(CURDIR)/runs/trg_sector_eco_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/flow/eco/image.tcl
