# TOP AFTER THE LATE CHANGE
# The four copies of the changed partition go back into the closed top. The partition's views are
# written from its ECO database, the top is timed with them in both modes, and only endpoints that
# they leave below the target are repaired. A rehearsal sets ECO_TOP_START, ECO_SECTOR_RESULTS and
# the output folders to copies elsewhere.
ECO_TOP_THREADS := 4
ECO_SECTOR_RESULTS ?= $(CURDIR)/build/eco/trg_sector/results
ECO_SECTOR_VIEWS ?= $(CURDIR)/build/eco/trg_sector/abstract
ECO_KIT ?= $(CURDIR)/build/eco/kit
ECO_TOP_START ?= $(CURDIR)/build/trg_top/results/6_final.odb
ECO_TOP_WORK ?= $(CURDIR)/build/eco/trg_top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results
ECO_TOP_SETUP_TARGET ?= 0.0
ECO_TOP_HOLD_TARGET ?= 0.0
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_TOP_THREADS) -exit

.PHONY: eco-sector-abstract eco-top eco-top-run

# PARTITION VIEWS
# Liberty of each corner in a session of its own and the abstract, as for the frozen partition,
# then the top's kit: the SRAM views and the partition's LEF with antenna areas from its ECO
# database. Both are written aside and replace the old sets at once. The databases are
# prerequisites without a rule, so a missing one stops make and no flow is started.
ECO_VIEWS_WORK = $(ECO_SECTOR_VIEWS).work

eco-sector-abstract: $(ECO_SECTOR_RESULTS)/6_final.odb
	rm -rf $(ECO_SECTOR_VIEWS).new $(ECO_VIEWS_WORK) $(ECO_KIT).new
	mkdir -p $(ECO_SECTOR_VIEWS).new $(ECO_VIEWS_WORK)/objects
	$(call final_links,$(ECO_SECTOR_RESULTS),$(ECO_VIEWS_WORK)/results)
	cd $(ECO_VIEWS_WORK) && for corner in slow typical fast; do \
	  SECTOR_CORNER=$$corner SECTOR_ABSTRACT=$(ECO_SECTOR_VIEWS).new SECTOR_ABSTRACT_SOURCE=6_final \
	  FLOW_HOME=$(FLOW_HOME) $(ECO_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/abstract.tcl > views_$$corner.log 2>&1 \
	    || { cat views_$$corner.log; exit 1; }; \
	done
	tclsh $(TOP_FLOW)/sram_views.tcl $(ECO_KIT).new
	CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef SECTOR_DB=$(ECO_SECTOR_RESULTS)/6_final.odb \
	  SECTOR_LEF=$(ECO_SECTOR_VIEWS).new/trg_sector.lef OUTPUT_LEF=$(ECO_KIT).new/trg_sector.lef \
	  $(ECO_OPENROAD) $(TOP_FLOW)/sector_lef.tcl
	rm -rf $(ECO_SECTOR_VIEWS) $(ECO_KIT)
	mv $(ECO_SECTOR_VIEWS).new $(ECO_SECTOR_VIEWS)
	mv $(ECO_KIT).new $(ECO_KIT)

# TOP ECO
# The stage script writes the fill stage of the top's own work folder, where the flow's final
# report and GDS merge finish it with the new partition GDS, and the result is timed again.
ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(ECO_TOP_WORK) \
  RESULTS_DIR=$(ECO_TOP_RESULTS) \
  LOG_DIR=$(ECO_TOP_WORK)/logs \
  REPORTS_DIR=$(ECO_TOP_WORK)/reports \
  OBJECTS_DIR=$(ECO_TOP_WORK)/objects \
  KIT_VIEWS=$(ECO_KIT) \
  SECTOR_VIEWS=$(ECO_SECTOR_VIEWS) \
  SECTOR_GDS=$(ECO_SECTOR_RESULTS)/6_final.gds \
  NUM_CORES=$(ECO_TOP_THREADS)

# Timing of one database in both modes at the slow and fast corners, each corner extracted once.
# Arguments: stage name, database.
eco_top_check = for run in func:slow shift:slow func:fast shift:fast; do \
    mode=$${run%:*}; corner=$${run\#*:}; name=$(1)_$${mode}_$$corner; \
    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(2) CHECK_SDC=$(CURDIR)/constraints/trg_top_$$mode.sdc \
    CHECK_SPEF=$(ECO_TOP_WORK)/check/$(1)_$$corner.spef CHECK_ENDPOINTS=$(ECO_TOP_WORK)/check/$$name.endpoints \
    CHECK_SETUP_TARGET=$(ECO_TOP_SETUP_TARGET) CHECK_HOLD_TARGET=$(ECO_TOP_HOLD_TARGET) \
    KIT_VIEWS=$(ECO_KIT) SECTOR_VIEWS=$(ECO_SECTOR_VIEWS) \
      $(ECO_OPENROAD) $(CURDIR)/flow/eco/top_check.tcl > $(ECO_TOP_WORK)/check/$$name.rpt 2>&1 \
      || { tail -30 $(ECO_TOP_WORK)/check/$$name.rpt; exit 1; }; \
    grep -h '^ECO CHECK' $(ECO_TOP_WORK)/check/$$name.rpt | sed 's/^ECO CHECK/$(1)/' | tee -a $(ECO_TOP_WORK)/check/summary.txt; \
  done

# The closed top is copied first, since a flow run may write it again meanwhile. The copy then takes
# the changed partition's master (top_master.tcl).
ECO_TOP_COPY = $(ECO_TOP_WORK)/objects/start.odb
ECO_PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef

# The top's ECO runs again only when the content of its inputs changes: the partition's change, the
# closed top's stages, the top's constraints and flow, the view scripts and the ECO scripts.
ECO_TOP_INPUTS := $(sort $(filter-out %/image.tcl %/image.py %/congestion_image.tcl %/congestion_view.tcl, \
  $(wildcard constraints/trg_top_*.sdc $(TOP_FLOW)/*))) $(SECTOR_FLOW)/abstract.tcl \
  $(addprefix flow/eco/,finish_procs.tcl helpers.tcl top_check.tcl top_eco.tcl top_master.tcl top_procs.tcl)
ECO_TOP_HASH := $(shell (echo $(ECO_SECTOR_HASH) $(TOP_FINAL_HASH) $(ECO_TOP_THREADS) $(ECO_TOP_SETUP_TARGET) \
  $(ECO_TOP_HOLD_TARGET); cat $(ECO_TOP_INPUTS)) | sha256sum | cut -c1-16)

eco-top: $(ECO_STAMPS)/top-$(ECO_TOP_HASH)

$(ECO_STAMPS)/top-%:
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/top-*
	$(MAKE) --no-print-directory eco-top-run
	touch $@

eco-top-run: $(ECO_TOP_START) $(dir $(ECO_TOP_START))1_synth.v $(ECO_SECTOR_VIEWS)/trg_sector_slow.lib \
  $(ECO_SECTOR_VIEWS)/trg_sector_fast.lib $(ECO_KIT)/trg_sector.lef $(ECO_SECTOR_RESULTS)/6_final.gds
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/check $(ECO_TOP_WORK)/logs $(ECO_TOP_WORK)/reports $(ECO_TOP_WORK)/objects
	cp $(ECO_TOP_START) $(ECO_TOP_COPY)
	cp $(basename $(ECO_TOP_START)).sdc $(basename $(ECO_TOP_COPY)).sdc
	cp $(dir $(ECO_TOP_START))1_synth.v $(ECO_TOP_RESULTS)/1_synth.v
	ECO_FLOW=$(CURDIR)/flow/eco ECO_MASTER_ODB=$(ECO_TOP_COPY) ECO_MASTER_STEP=def \
	  $(ECO_OPENROAD) $(CURDIR)/flow/eco/top_master.tcl > $(ECO_TOP_WORK)/logs/6_0_master_def.log 2>&1 \
	  || { tail -30 $(ECO_TOP_WORK)/logs/6_0_master_def.log; exit 1; }
	ECO_FLOW=$(CURDIR)/flow/eco ECO_MASTER_ODB=$(ECO_TOP_COPY) ECO_MASTER_STEP=db \
	  TECH_LEF=$(ECO_PLATFORM_LEF)/sky130_fd_sc_hd.tlef SC_LEF=$(ECO_PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	  ECO_MASTER_LEFS="$(sort $(wildcard $(ECO_KIT)/*.lef))" \
	  $(ECO_OPENROAD) $(CURDIR)/flow/eco/top_master.tcl > $(ECO_TOP_WORK)/logs/6_0_master_db.log 2>&1 \
	  || { tail -30 $(ECO_TOP_WORK)/logs/6_0_master_db.log; exit 1; }
	$(call eco_top_check,start,$(ECO_TOP_COPY))
	ECO_START_ODB=$(ECO_TOP_COPY) ECO_FLOW=$(CURDIR)/flow/eco ECO_WORK=$(ECO_TOP_WORK)/eco \
	  ECO_CHECK_DIR=$(ECO_TOP_WORK)/check ECO_SPEF_SLOW=$(ECO_TOP_WORK)/check/start_slow.spef \
	  ECO_SPEF_FAST=$(ECO_TOP_WORK)/check/start_fast.spef ECO_SECTOR_LEF=$(ECO_KIT)/trg_sector.lef \
	  ECO_FROZEN_SECTOR_LEF=$(TOP_KIT)/trg_sector.lef \
	  ECO_SETUP_TARGET=$(ECO_TOP_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_TOP_HOLD_TARGET) \
	  $(ECO_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_TOP_ORFS) do-6_report do-gds
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(call eco_top_check,final,$(ECO_TOP_RESULTS)/6_final.odb)
	cat $(ECO_TOP_WORK)/check/final_*.endpoints > $(ECO_TOP_WORK)/check/final.endpoints
	@if [ -s $(ECO_TOP_WORK)/check/final.endpoints ]; then \
	  echo "eco-top: $$(wc -l < $(ECO_TOP_WORK)/check/final.endpoints) endpoints below the target after the ECO"; \
	  head -20 $(ECO_TOP_WORK)/check/final.endpoints; exit 1; \
	fi

# FOUR-STATE CHECK OF THE PATCHED SOURCES
# The copy of the sources is laid out like the checkout, so the script's own copy there runs the
# bench on the patched RTL. The copy is a prerequisite without a rule: make eco-sources writes it.
.PHONY: xcheck-eco
xcheck-eco: $(ECO_SOURCES)/design.json
	bash $(ECO_SOURCES)/scripts/xcheck.sh

# Picture of the reassembled top after the late change, drawn as the frozen top's picture.
.PHONY: eco-top-image
eco-top-image:
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CURDIR)/flow/eco/top_image.py -rd layout=$(ECO_TOP_RESULTS)/6_final.gds \
	  -rd image=$(CURDIR)/runs/trg_top_eco_routed.png