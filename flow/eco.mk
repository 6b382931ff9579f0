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

.PHONY: eco-synth
eco-synth: eco-sources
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
