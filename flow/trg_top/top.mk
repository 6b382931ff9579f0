TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_PROJECT)/flow/trg_top
TOP_WORK ?= $(TOP_PROJECT)/build/trg_top
TOP_KIT ?= $(TOP_PROJECT)/build/kit
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CORES ?= 4
TOP_SECTOR_LEF ?= $(TOP_PROJECT)/build/trg_sector/abstract/trg_sector.lef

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
  top-final top-placed-image top-clean check-floorplan check-floorplan-top check-floorplan-sector

# RUN-TIME SRAM VIEWS
$(TOP_SRAM_VIEWS) &: $(TOP_FLOW)/sram_views.tcl
	tclsh $< $(TOP_KIT)

top-views: $(TOP_SRAM_VIEWS)

# STAGE STAMPS
# ORFS follows its own inputs only, so each stamp is named after a hash of the scripts, settings and
# views that its stage reads, and of the stamp before it. A new hash clears that stage and the later ones.
top_hash = $(shell (echo $(1); cat $(2) /dev/null 2>/dev/null) | sha256sum | cut -c1-16)

TOP_SYNTH_HASH := $(call top_hash,synth,$(wildcard $(TOP_PROJECT)/rtl/*.sv) $(TOP_FLOW)/config.mk \
  $(TOP_PROJECT)/constraints/trg_top_func.sdc $(TOP_FLOW)/scan_replace.tcl $(TOP_FLOW)/sram_views.tcl \
  $(wildcard $(dir $(TOP_SECTOR_LEF))trg_sector_*.lib))
TOP_FLOORPLAN_HASH := $(call top_hash,$(TOP_SYNTH_HASH),$(TOP_SECTOR_LEF) $(addprefix $(TOP_FLOW)/, \
  die.tcl geometry.tcl macros.tcl keepout.tcl tapcell.tcl pdn.tcl))
TOP_PLACE_HASH := $(call top_hash,$(TOP_FLOORPLAN_HASH),$(addprefix $(TOP_FLOW)/,pins.tcl scan_stitch.tcl))
TOP_CTS_HASH := $(call top_hash,$(TOP_PLACE_HASH),$(TOP_FLOW)/post_cts.tcl)

define top_restart
	mkdir -p $(TOP_STAMPS)
	rm -f $(addprefix $(TOP_STAMPS)/,$(addsuffix -*,$(1)))
	$(TOP_ORFS) $(addprefix clean_,$(1))
endef

# STAGES
# Signoff reads the netlist before scan as 1_synth.v.
$(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH): | $(TOP_SRAM_VIEWS)
	$(call top_restart,synth floorplan place cts route)
	$(TOP_ORFS) synth
	cp -p $(TOP_WORK)/results/1_2_yosys.v $(TOP_WORK)/results/1_synth.v
	touch $@

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
	$(call top_restart,floorplan place cts route)
	$(TOP_ORFS) floorplan
	touch $@

$(TOP_STAMPS)/place-$(TOP_PLACE_HASH): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
	$(call top_restart,place cts route)
	$(TOP_ORFS) place
	touch $@

$(TOP_STAMPS)/cts-$(TOP_CTS_HASH): | $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
	$(call top_restart,cts route)
	$(TOP_ORFS) cts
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

top-global-place: top-floorplan
	$(TOP_ORFS) $(TOP_WORK)/results/3_3_place_gp.odb

top-global-route: top-cts
	$(TOP_ORFS) $(TOP_WORK)/results/5_1_grt.odb

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

top-clean:
	rm -rf $(TOP_WORK)

# LAYOUT PICTURE
# KLayout draws it from a DEF of the placed database.
TOP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(TOP_SRAMS),$(TOP_KIT)/$(sram).lef) $(TOP_SECTOR_LEF)

top-placed-image: top-place
	IMAGE_ODB=$(TOP_WORK)/results/3_place.odb IMAGE_DEF=$(TOP_WORK)/objects/placed.def \
	  openroad -no_splash -exit $(TOP_FLOW)/image.tcl
	klayout -zz -r $(TOP_FLOW)/image.py -rd layout=$(TOP_WORK)/objects/placed.def \
	  -rd image=$(TOP_WORK)/placed.png -rd lefs="$(TOP_LEFS)"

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
