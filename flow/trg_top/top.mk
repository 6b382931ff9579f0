TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_PROJECT)/flow/trg_top
TOP_WORK ?= $(TOP_PROJECT)/build/trg_top
TOP_KIT ?= $(TOP_PROJECT)/build/kit
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CORES := $(FLOW_THREADS)
TOP_SECTOR_LEF ?= $(TOP_PROJECT)/build/trg_sector/abstract/trg_sector.lef
TOP_SECTOR_DB ?= $(firstword $(wildcard $(addprefix $(TOP_PROJECT)/build/trg_sector/results/,6_final.odb 4_cts.odb 3_3_place_gp.odb)))

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_WORK)/results \
  LOG_DIR=$(TOP_WORK)/logs \
  REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects \
  KIT_VIEWS=$(TOP_KIT) \
  NUM_CORES=$(TOP_CORES)

TOP_SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_VIEWS = $(foreach sram,$(TOP_SRAMS),$(TOP_KIT)/$(sram).lef $(TOP_KIT)/$(sram)_TT_1p8V_25C.lib)

.PHONY: top-views top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route \
  top-route-clean top-final top-placed-image top-routed-image top-clock-check top-clean check-floorplan check-floorplan-top \
  check-floorplan-sector

# RUN-TIME VIEWS
$(TOP_SRAM_VIEWS) &: $(TOP_FLOW)/sram_views.tcl
	tclsh $< $(TOP_KIT)

# The partition's LEF takes antenna areas for its pins from the partition's own database.
$(TOP_KIT)/trg_sector.lef: $(TOP_SECTOR_LEF) $(TOP_SECTOR_DB) $(TOP_FLOW)/sector_lef.tcl
	CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef SECTOR_DB=$(TOP_SECTOR_DB) \
	  SECTOR_LEF=$(TOP_SECTOR_LEF) OUTPUT_LEF=$@ openroad -no_splash -exit $(TOP_FLOW)/sector_lef.tcl

top-views: $(TOP_SRAM_VIEWS) $(TOP_KIT)/trg_sector.lef

# STAGE STAMPS
# ORFS follows file dates, so each stage calls its do- targets, which take the results as they are.
# Each stamp is named after a hash of the stamp before it, the stage's sections of the settings, and
# the scripts and views that the stage reads. A new hash clears that stage and the later ones.
top_hash = $(shell (echo $(1); sed -n '/^\# \($(2)\)$$/,/^\# [A-Z][A-Z ]*$$/p' $(TOP_FLOW)/config.mk; \
  cat $(3) /dev/null 2>/dev/null) | sha256sum | cut -c1-16)

TOP_SYNTH_HASH := $(call top_hash,synth $(notdir $(TOP_SECTOR_DB)),VIEWS\|SYNTHESIS\|SCAN, \
  $(wildcard $(TOP_PROJECT)/rtl/*.sv) $(TOP_PROJECT)/constraints/trg_top_func.sdc \
  $(addprefix $(TOP_FLOW)/,scan_replace.tcl sram_views.tcl sector_lef.tcl) \
  $(TOP_SECTOR_LEF) $(wildcard $(addprefix $(dir $(TOP_SECTOR_LEF))trg_sector_,fast.lib slow.lib)))
TOP_FLOORPLAN_HASH := $(call top_hash,$(TOP_SYNTH_HASH),FLOORPLAN,$(addprefix $(TOP_FLOW)/, \
  die.tcl geometry.tcl macros.tcl keepout.tcl tapcell.tcl pdn.tcl))
TOP_PLACE_HASH := $(call top_hash,$(TOP_FLOORPLAN_HASH),PLACEMENT,$(addprefix $(TOP_FLOW)/,pins.tcl scan_stitch.tcl \
  strip_repeaters.tcl place_release.tcl))
TOP_CTS_HASH := $(call top_hash,$(TOP_PLACE_HASH),CLOCK TREE AND TIMING REPAIR,$(addprefix $(TOP_FLOW)/, \
  clock_trunk.tcl clock_procs.tcl clock_balance.tcl post_cts.tcl))
TOP_ROUTE_HASH := $(call top_hash,$(TOP_CTS_HASH),ROUTING,$(TOP_FLOW)/post_grt.tcl $(TOP_FLOW)/detail_route.tcl)
TOP_CLEAN_HASH := $(call top_hash,$(TOP_ROUTE_HASH),ROUTING,$(TOP_FLOW)/route_clean.tcl $(TOP_FLOW)/antenna_procs.tcl \
  $(TOP_PROJECT)/flow/eco/finish_procs.tcl)
TOP_FINAL_HASH := $(call top_hash,$(TOP_CLEAN_HASH),FINISH,$(wildcard $(TOP_PROJECT)/build/trg_sector/results/6_final.gds))

define top_restart
	mkdir -p $(TOP_STAMPS)
	rm -f $(addprefix $(TOP_STAMPS)/,$(addsuffix -*,$(1)))
	$(TOP_ORFS) $(addprefix clean_,$(1))
endef

# STAGES
# Signoff reads the netlist before scan as 1_synth.v.
$(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH): | $(TOP_SRAM_VIEWS) $(TOP_KIT)/trg_sector.lef
	$(call top_restart,synth floorplan place cts route finish)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp -p $(TOP_WORK)/results/1_2_yosys.v $(TOP_WORK)/results/1_synth.v
	touch $@

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
	$(call top_restart,floorplan place cts route finish)
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place-$(TOP_PLACE_HASH): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
	$(call top_restart,place cts route finish)
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts-$(TOP_CTS_HASH): | $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
	$(call top_restart,cts route finish)
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/route-$(TOP_ROUTE_HASH): | $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
	$(call top_restart,route finish)
	rm -f $(TOP_STAMPS)/clean-*
	$(TOP_ORFS) do-route
	cp $(TOP_WORK)/results/5_route.odb $(TOP_WORK)/objects/5_route_router.odb
	cp $(TOP_WORK)/reports/5_route_drc.rpt $(TOP_WORK)/objects/5_route_router_drc.rpt
	touch $@

# The router can leave a few violations after its last iteration. The clean-up stage routes the nets
# around them again, always from the router's own database, and replaces the routed stage.
$(TOP_STAMPS)/clean-$(TOP_CLEAN_HASH): | $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
	$(call top_restart,finish)
	rm -f $(TOP_STAMPS)/clean-*
	test -f $(TOP_WORK)/objects/5_route_router.odb \
	  || { cp $(TOP_WORK)/results/5_route.odb $(TOP_WORK)/objects/5_route_router.odb \
	       && cp $(TOP_WORK)/reports/5_route_drc.rpt $(TOP_WORK)/objects/5_route_router_drc.rpt; }
	rm -f $(TOP_WORK)/results/5_route.odb
	TOP_PROJECT=$(TOP_PROJECT) $(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/route_clean.tcl RUN_LOG_NAME_STEM=5_4_route_clean run
	test -f $(TOP_WORK)/results/5_route.odb
	touch $@

$(TOP_STAMPS)/finish-$(TOP_FINAL_HASH): | $(TOP_STAMPS)/clean-$(TOP_CLEAN_HASH)
	$(call top_restart,finish)
	$(TOP_ORFS) do-finish do-gds
	touch $@

top-synth: $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)

# The netlist alone, for the landing checks: the partition's views are not needed before the floorplan.
.PHONY: top-netlist
top-netlist: $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp -p $(TOP_WORK)/results/1_2_yosys.v $(TOP_WORK)/results/1_synth.v
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
top-place: $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
top-cts: $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
top-route: $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
top-route-clean: $(TOP_STAMPS)/clean-$(TOP_CLEAN_HASH)
top-final: $(TOP_STAMPS)/finish-$(TOP_FINAL_HASH)

top-global-place: top-floorplan
	$(TOP_ORFS) $(TOP_WORK)/results/3_3_place_gp.odb

# BAND B
# Nets across band B beside each history SRAM against its tracks, and the global-route congestion
# map of the routed stage.
.PHONY: top-band-count top-congestion-map
top-band-count: top-place
	BAND_ODB=$(TOP_WORK)/results/3_place.odb openroad -no_splash -exit $(TOP_PROJECT)/scripts/band_b_nets.tcl \
	  | tee $(TOP_WORK)/reports/band_b_nets.txt
	grep -c '^band_b' $(TOP_WORK)/reports/band_b_nets.txt | grep -qx 4

top-congestion-map: top-global-route
	CONGESTION_ODB=$(TOP_WORK)/results/5_1_grt.odb CONGESTION_IMAGE=$(TOP_WORK)/congestion.png \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd QT_QPA_PLATFORM=offscreen \
	  TOP_FLOW_DIR=$(TOP_FLOW) openroad -no_splash -exit $(TOP_FLOW)/congestion_image.tcl

top-global-route: top-cts
	$(TOP_ORFS) $(TOP_WORK)/results/5_1_grt.odb

# CLOCK CHECK
# The top timed with the partition's views, one corner a session, on the latest database: arrivals,
# skew between the partitions, port registers and slack by interface.
TOP_CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(TOP_WORK)/results/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb)))
TOP_CHECK_SPEF ?= $(if $(filter %6_final.odb,$(TOP_CHECK_ODB)),$(wildcard $(TOP_WORK)/results/6_final.spef))

top-clock-check:
	mkdir -p $(TOP_WORK)/reports
	for run in func:slow func:fast func:typical shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; report=$(TOP_WORK)/reports/clock_check_$${mode}_$$corner.rpt; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(TOP_CHECK_ODB) CHECK_SPEF=$(TOP_CHECK_SPEF) \
	  CHECK_SDC=$(TOP_PROJECT)/constraints/trg_top_$$mode.sdc KIT_VIEWS=$(TOP_KIT) \
	  SECTOR_VIEWS=$(dir $(TOP_SECTOR_LEF)) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/clock_check.tcl > $$report 2>&1 \
	    || { cat $$report; exit 1; }; \
	  grep -v '^\[INFO' $$report; \
	done

top-clean:
	rm -rf $(TOP_WORK)

# LAYOUT PICTURE
# KLayout draws it from a DEF of the placed database.
TOP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(TOP_SRAMS),$(TOP_KIT)/$(sram).lef) $(TOP_KIT)/trg_sector.lef

top-placed-image: top-place
	IMAGE_ODB=$(TOP_WORK)/results/3_place.odb IMAGE_DEF=$(TOP_WORK)/objects/placed.def \
	  openroad -no_splash -exit $(TOP_FLOW)/image.tcl
	klayout -zz -r $(TOP_FLOW)/image.py -rd layout=$(TOP_WORK)/objects/placed.def \
	  -rd image=$(TOP_WORK)/placed.png -rd lefs="$(TOP_LEFS)"

top-routed-image: top-final
	IMAGE_ODB=$(TOP_WORK)/results/6_final.odb IMAGE_DEF=$(TOP_WORK)/objects/routed.def \
	  openroad -no_splash -exit $(TOP_FLOW)/image.tcl
	klayout -zz -r $(TOP_FLOW)/image.py -rd layout=$(TOP_WORK)/objects/routed.def \
	  -rd image=$(TOP_WORK)/routed.png -rd lefs="$(TOP_LEFS)"

# FLOORPLAN AND SCAN CHECKS
check-floorplan-top:
	openroad -python -no_splash -exit $(TOP_PROJECT)/scripts/check_floorplan.py \
	  --level top --config $(TOP_FLOW)/config.mk \
	  --odb $(TOP_WORK)/results/3_place.odb --rtl $(TOP_PROJECT)/rtl

check-floorplan-sector:
	openroad -python -no_splash -exit $(TOP_PROJECT)/scripts/check_floorplan.py \
	  --level sector --config $(TOP_PROJECT)/flow/trg_sector/config.mk \
	  --odb $(TOP_PROJECT)/build/trg_sector/results/3_3_place_gp.odb \
	  --util-odb $(TOP_PROJECT)/build/trg_sector/results/3_1_place_gp_skip_io.odb --rtl $(TOP_PROJECT)/rtl

check-floorplan: check-floorplan-sector check-floorplan-top
