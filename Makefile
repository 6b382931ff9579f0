FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# Placement and routing repeat exactly only at one thread count, so every level, every stage and
# every recorded run uses this one.
FLOW_THREADS := 8
NUM_CORES := $(FLOW_THREADS)

.PHONY: all
all: sector-final

# SECTOR PARTITION
SECTOR_WORK := $(CURDIR)/build/trg_sector
SECTOR_RESULTS := $(SECTOR_WORK)/results
SECTOR_STAMPS := $(SECTOR_WORK)/stamps
SECTOR_FLOW := flow/trg_sector
SECTOR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(SECTOR_FLOW)/config.mk \
  WORK_HOME=$(SECTOR_WORK) \
  RESULTS_DIR=$(SECTOR_RESULTS) \
  LOG_DIR=$(SECTOR_WORK)/logs \
  REPORTS_DIR=$(SECTOR_WORK)/reports \
  OBJECTS_DIR=$(SECTOR_WORK)/objects \
  NUM_CORES=$(NUM_CORES)
SECTOR_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

SECTOR_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/trg_sector.json)

# Stage stamps are named after a hash of the stamp before, the stage's section of the design
# configuration and its scripts, so a stage runs again when content changes and never because of
# file dates.
stage_hash = $(shell (echo $(1); sed -n '/^\# \($(2)\)$$/,/^$$/p' $(SECTOR_FLOW)/config.mk; cat $(3) /dev/null) \
  | sha256sum | cut -c1-16)

SECTOR_SYNTH_HASH := $(call stage_hash,synth,DESIGN\|CORNERS\|SYNTHESIS,$(SECTOR_RTL) designs/trg_sector.json \
  constraints/trg_sector_func.sdc constraints/trg_sector_flow.sdc)
SECTOR_FLOORPLAN_HASH := $(call stage_hash,$(SECTOR_SYNTH_HASH),FLOORPLAN,$(addprefix $(SECTOR_FLOW)/, \
  floorplan.tcl scan.tcl pins.tcl tapcell.tcl pdn.tcl))
SECTOR_PLACE_HASH := $(call stage_hash,$(SECTOR_FLOORPLAN_HASH),PLACEMENT,$(addprefix $(SECTOR_FLOW)/, \
  place.tcl padding.tcl))
SECTOR_CTS_HASH := $(call stage_hash,$(SECTOR_PLACE_HASH),CLOCK TREE,$(SECTOR_FLOW)/cts.tcl)
SECTOR_ROUTE_HASH := $(call stage_hash,$(SECTOR_CTS_HASH),ROUTING,$(addprefix $(SECTOR_FLOW)/, \
  global_route.tcl antenna.tcl detail_route.tcl))
SECTOR_FINAL_HASH := $(call stage_hash,$(SECTOR_ROUTE_HASH),FINISH,)

SECTOR_STAGES := synth floorplan place cts route final

# A stage that runs again makes its own stamp and every later one stale.
define sector_restart
	mkdir -p $(SECTOR_STAMPS)
	cd $(SECTOR_STAMPS) && rm -f $(addsuffix -*,$(wordlist $(1),6,$(SECTOR_STAGES)))
endef

.PHONY: sector-synth sector-floorplan sector-place sector-cts sector-route sector-final
sector-synth: $(SECTOR_STAMPS)/synth-$(SECTOR_SYNTH_HASH)
sector-floorplan: $(SECTOR_STAMPS)/floorplan-$(SECTOR_FLOORPLAN_HASH)
sector-place: $(SECTOR_STAMPS)/place-$(SECTOR_PLACE_HASH)
sector-cts: $(SECTOR_STAMPS)/cts-$(SECTOR_CTS_HASH)
sector-route: $(SECTOR_STAMPS)/route-$(SECTOR_ROUTE_HASH)
sector-final: $(SECTOR_STAMPS)/final-$(SECTOR_FINAL_HASH)

$(SECTOR_STAMPS)/synth-%:
	$(call sector_restart,1)
	$(SECTOR_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(SECTOR_RESULTS)/1_2_yosys.v $(SECTOR_RESULTS)/1_synth.v
	touch $@

$(SECTOR_STAMPS)/floorplan-%: | $(SECTOR_STAMPS)/synth-$(SECTOR_SYNTH_HASH)
	$(call sector_restart,2)
	$(SECTOR_ORFS) do-floorplan
	touch $@

$(SECTOR_STAMPS)/place-%: | $(SECTOR_STAMPS)/floorplan-$(SECTOR_FLOORPLAN_HASH)
	$(call sector_restart,3)
	$(SECTOR_ORFS) do-place
	touch $@

$(SECTOR_STAMPS)/cts-%: | $(SECTOR_STAMPS)/place-$(SECTOR_PLACE_HASH)
	$(call sector_restart,4)
	$(SECTOR_ORFS) do-cts
	touch $@

$(SECTOR_STAMPS)/route-%: | $(SECTOR_STAMPS)/cts-$(SECTOR_CTS_HASH)
	$(call sector_restart,5)
	$(SECTOR_ORFS) do-route
	touch $@

$(SECTOR_STAMPS)/final-%: | $(SECTOR_STAMPS)/route-$(SECTOR_ROUTE_HASH)
	$(call sector_restart,6)
	$(SECTOR_ORFS) do-finish do-gds
	touch $@

# Views for the top from a built stage (4_cts lets the top start before routing). They are
# written aside and replace the old set at once, because the top reads them.
SECTOR_ABSTRACT_SOURCE ?= 6_final

.PHONY: sector-abstract
sector-abstract: export SECTOR_ABSTRACT_SOURCE := $(SECTOR_ABSTRACT_SOURCE)
sector-abstract: export FLOW_HOME := $(FLOW_HOME)
sector-abstract:
	rm -rf $(SECTOR_WORK)/abstract.new
	mkdir -p $(SECTOR_WORK)/abstract.new
	cd $(SECTOR_WORK) && for corner in slow typical fast; do \
	  SECTOR_CORNER=$$corner SECTOR_ABSTRACT=abstract.new $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/abstract.tcl \
	    || exit 1; \
	done
	rm -rf $(SECTOR_WORK)/abstract
	mv $(SECTOR_WORK)/abstract.new $(SECTOR_WORK)/abstract

.PHONY: sector-outline
sector-outline: sector-floorplan
	mkdir -p $(SECTOR_WORK)/abstract
	cd $(SECTOR_WORK) && $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/outline.tcl

.PHONY: sector-image sector-routed-image
sector-image: sector-place
	cd $(SECTOR_WORK) && SECTOR_IMAGE_SOURCE=3_place SECTOR_IMAGE=placed.png QT_QPA_PLATFORM=offscreen \
	  $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/image.tcl

sector-routed-image: sector-final
	cd $(SECTOR_WORK) && SECTOR_IMAGE_SOURCE=6_final SECTOR_IMAGE=routed.png QT_QPA_PLATFORM=offscreen \
	  $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/image.tcl

# CI
# The partition through global placement, then its grid, and its constraints in both modes. Any
# STA warning while the constraints are read fails, such as a name that matches nothing.
.PHONY: ci-place
ci-place: export SECTOR_CONSTRAINTS = $(CURDIR)/constraints
ci-place: sector-floorplan
	$(SECTOR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cd $(SECTOR_WORK) && $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/ci_grid.tcl
	cd $(SECTOR_WORK) && for mode in func shift; do \
	  SECTOR_MODE=$$mode $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/ci_check.tcl > logs/ci_$$mode.log 2>&1 \
	    || { cat logs/ci_$$mode.log; exit 1; }; \
	  sed -n '/^CONSTRAINTS /,/^CONSTRAINTS END/p' logs/ci_$$mode.log | grep -E 'WARNING STA-|^Warning' && exit 1; \
	  tail -1 logs/ci_$$mode.log; \
	done

.PHONY: clean-sector
clean-sector:
	rm -rf $(SECTOR_WORK)

# TOP LEVEL
-include flow/trg_top/top.mk

# LANDING CHECKS
.PHONY: ci xcheck
ci:
	bash scripts/ci.sh

xcheck:
	bash scripts/xcheck.sh

include flow/scan.mk

include flow/flat.mk flow/targets.mk flow/release.mk
include flow/eco.mk
include flow/eco_top.mk
