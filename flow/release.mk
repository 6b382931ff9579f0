SIGNOFF_CORES ?= 4
# SIGNOFF_FLAGS=--record has each sign-off run write its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := $(CURDIR)/build/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt

# Steps call make through this variable, not by name, so that make -n signoff lists them and
# runs none. Each step's own make runs one job at a time: the flow's goals of one stage (synthesis
# and its netlist database, say) must run in order.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1

.PHONY: signoff handoff handoff-sector handoff-top

# SIGN-OFF
# A step: its name, the steps that must have passed before it, and its command. Its output goes
# to the screen and to its log, and a row to the summary. A step that is not run counts as failed.
signoff_step = mkdir -p $(SIGNOFF_DIR)/logs; \
  for need in $(2); do \
    grep -q "^$$need  *PASS " $(SIGNOFF_SUMMARY) \
      || { printf '%-20s %-8s %7s\n' $(1) NOT-RUN - >> $(SIGNOFF_SUMMARY); exit 0; }; \
  done; \
  echo "== $(1): $(3)"; \
  start=$$(date +%s); \
  { $(3); echo $$? > $(SIGNOFF_DIR)/logs/$(1).exit; } 2>&1 | tee $(SIGNOFF_DIR)/logs/$(1).log; \
  verdict=$$(sed -n 's/^SIGNOFF \([A-Z][A-Z]*\) .*/\1/p' $(SIGNOFF_DIR)/logs/$(1).log | tail -1); \
  status=FAIL; \
  [ "$$(cat $(SIGNOFF_DIR)/logs/$(1).exit)" = 0 ] && status=$${verdict:-PASS}; \
  printf '%-20s %-8s %7d\n' $(1) $$status $$((($$(date +%s) - start) / 60)) >> $(SIGNOFF_SUMMARY)

# Each step is a target of its own, whose prerequisites are the steps that must have run before it,
# so that make runs independent steps side by side (SIGNOFF_LANES at a time). The summary lists the
# steps in the order below, whatever order they ended in. With two lanes, at most two sessions of
# FLOW_THREADS threads run at once, or one and a sign-off run of SIGNOFF_CORES.
SIGNOFF_LANES ?= 2
signoff_steps :=
define signoff_rule
signoff_steps += $(1)
.PHONY: signoff-step-$(1)
signoff-step-$(1): $(addprefix signoff-step-,$(2) $(4))
	@$$(call signoff_step,$(1),$(2),$(3))
endef

# PARTITION
$(eval $(call signoff_rule,sector-synth,,$$(SIGNOFF_MAKE) sector-synth))
$(eval $(call signoff_rule,sector-floorplan,sector-synth,$$(SIGNOFF_MAKE) sector-floorplan))
$(eval $(call signoff_rule,sector-place,sector-floorplan,$$(SIGNOFF_MAKE) sector-place))
$(eval $(call signoff_rule,sector-cts,sector-place,$$(SIGNOFF_MAKE) sector-cts))
$(eval $(call signoff_rule,sector-route,sector-cts,$$(SIGNOFF_MAKE) sector-route))
$(eval $(call signoff_rule,sector-final,sector-route,$$(SIGNOFF_MAKE) sector-final))
$(eval $(call signoff_rule,sector-abstract,sector-final,$$(SIGNOFF_MAKE) sector-abstract))
# TOP
$(eval $(call signoff_rule,top-synth,sector-abstract,$$(SIGNOFF_MAKE) top-synth))
$(eval $(call signoff_rule,top-floorplan,top-synth,$$(SIGNOFF_MAKE) top-floorplan))
$(eval $(call signoff_rule,top-place,top-floorplan,$$(SIGNOFF_MAKE) top-place))
$(eval $(call signoff_rule,top-cts,top-place,$$(SIGNOFF_MAKE) top-cts))
$(eval $(call signoff_rule,top-route,top-cts,$$(SIGNOFF_MAKE) top-route))
$(eval $(call signoff_rule,top-route-clean,top-route,$$(SIGNOFF_MAKE) top-route-clean))
$(eval $(call signoff_rule,top-final,top-route-clean,$$(SIGNOFF_MAKE) top-final))
# SIGN-OFF COMMAND
# The top's run reads the partition's report, so the partition goes first.
$(eval $(call signoff_rule,signoff-sector,sector-final,signoff run signoff/trg_sector.toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) --out build/signoff/trg_sector))
$(eval $(call signoff_rule,signoff-top,top-final,signoff run signoff/trg_top.toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) --out build/signoff/trg_top,signoff-sector))
# OWN CHECKS
$(eval $(call signoff_rule,scan-shift-sector,sector-final,$$(SIGNOFF_MAKE) scan-shift-sector SCAN_SECTOR_ODB=$$(SECTOR_RESULTS)/6_final.odb))
$(eval $(call signoff_rule,scan-shift-top,top-final,$$(SIGNOFF_MAKE) scan-shift-top SCAN_SECTOR_ODB=$$(SECTOR_RESULTS)/6_final.odb SCAN_TOP_ODB=$$(TOP_WORK)/results/6_final.odb))
$(eval $(call signoff_rule,xcheck,,$$(SIGNOFF_MAKE) xcheck))
$(eval $(call signoff_rule,check-scan-inputs,top-final,$$(SIGNOFF_MAKE) check-scan-inputs SCAN_SECTOR_ODB=$$(SECTOR_RESULTS)/6_final.odb SCAN_TOP_ODB=$$(TOP_WORK)/results/6_final.odb))
$(eval $(call signoff_rule,check-floorplan,top-place,$$(SIGNOFF_MAKE) check-floorplan))
$(eval $(call signoff_rule,flat-timing,top-final,$$(SIGNOFF_MAKE) flat-timing,signoff-top))
$(eval $(call signoff_rule,check-routed,top-final,$$(SIGNOFF_MAKE) check-routed))
$(eval $(call signoff_rule,check-ir-split,top-final,$$(SIGNOFF_MAKE) check-ir-split,signoff-top))
$(eval $(call signoff_rule,check-antenna,top-final,$$(SIGNOFF_MAKE) check-antenna ANTENNA_THREADS=$$(SIGNOFF_CORES)))
# LATE CHANGE
# eco-sector patches a copy of the sources, synthesizes it and patches the frozen partition
# database. The top then takes the new partition views.
$(eval $(call signoff_rule,eco-sector,sector-final,$$(SIGNOFF_MAKE) eco-sector))
$(eval $(call signoff_rule,eco-sector-abstract,eco-sector,$$(SIGNOFF_MAKE) eco-sector-abstract))
$(eval $(call signoff_rule,eco-top,eco-sector-abstract top-final,$$(SIGNOFF_MAKE) eco-top))
$(eval $(call signoff_rule,signoff-sector-eco,eco-sector,signoff run signoff/trg_sector_eco.toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) --out build/signoff/trg_sector_eco))
$(eval $(call signoff_rule,signoff-top-eco,eco-top,signoff run signoff/trg_top_eco.toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) --out build/signoff/trg_top_eco,signoff-sector-eco))
$(eval $(call signoff_rule,check-frozen-list,eco-sector,$$(SIGNOFF_MAKE) eco-frozen-check))
$(eval $(call signoff_rule,scan-sector-eco,eco-sector,$$(SIGNOFF_MAKE) scan-shift-sector SCAN_SECTOR_ODB=$$(ECO_SECTOR_RESULTS)/6_final.odb))
$(eval $(call signoff_rule,scan-top-eco,eco-top,$$(SIGNOFF_MAKE) scan-shift-top SCAN_SECTOR_ODB=$$(ECO_SECTOR_RESULTS)/6_final.odb SCAN_TOP_ODB=$$(ECO_TOP_RESULTS)/6_final.odb))
$(eval $(call signoff_rule,xcheck-eco,eco-sector,$$(SIGNOFF_MAKE) xcheck-eco))
$(eval $(call signoff_rule,flat-timing-eco,eco-top,$$(SIGNOFF_MAKE) flat-timing FLAT_TOP_OUT=build/signoff/trg_top_eco FLAT_SECTOR_OUT=build/signoff/trg_sector_eco FLAT_KIT=build/eco/kit FLAT_WORK=build/flat_timing_eco,signoff-top-eco))
$(eval $(call signoff_rule,check-routed-eco,eco-top,$$(SIGNOFF_MAKE) check-routed ROUTED_SECTOR_ODB=$$(ECO_SECTOR_RESULTS)/6_final.odb ROUTED_TOP_ODB=$$(ECO_TOP_RESULTS)/6_final.odb))
$(eval $(call signoff_rule,check-ir-split-eco,eco-top,$$(SIGNOFF_MAKE) check-ir-split IR_SECTOR_REPORT=$$(SIGNOFF_DIR)/trg_sector_eco/report.json IR_TOP_REPORT=$$(SIGNOFF_DIR)/trg_top_eco/report.json,signoff-top-eco))
$(eval $(call signoff_rule,check-antenna-eco,eco-top,$$(SIGNOFF_MAKE) check-antenna ANTENNA_THREADS=$$(SIGNOFF_CORES) ANTENNA_TOP_GDS=$$(ECO_TOP_RESULTS)/6_final.gds ANTENNA_REPORT=$$(ECO_TOP_WORK)/reports/antenna_flat.lyrdb))

# A step that fails leaves its row and lets make go on with the steps that do not need it.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -rf $(SIGNOFF_DIR)/logs
	@rm -f $(SIGNOFF_SUMMARY).rows
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(SIGNOFF_LANES) SIGNOFF_SUMMARY=$(SIGNOFF_SUMMARY).rows \
	    $(addprefix signoff-step-,$(signoff_steps)); \
	  minutes=$$((($$(date +%s) - start) / 60)); \
	  printf '%-20s %-8s %7s\n' step status minutes > $(SIGNOFF_SUMMARY); \
	  for step in $(signoff_steps); do \
	    grep "^$$step " $(SIGNOFF_SUMMARY).rows || printf '%-20s %-8s %7s\n' $$step NOT-RUN -; \
	  done >> $(SIGNOFF_SUMMARY); \
	  failed=$$(awk 'NR > 1 && $$2 != "PASS"' $(SIGNOFF_SUMMARY) | wc -l); \
	  if [ $$failed -eq 0 ]; then echo "every step passed"; else echo "$$failed steps did not pass"; fi \
	    >> $(SIGNOFF_SUMMARY); \
	  echo "wall time $$minutes minutes with $(SIGNOFF_LANES) lanes" >> $(SIGNOFF_SUMMARY); \
	  cat $(SIGNOFF_SUMMARY); \
	  [ $$failed -eq 0 ]

# HAND-OFF VIEWS
# Both levels from their routed databases as they stand. Nothing here starts a flow stage. Once the
# top after the late change is built, the hand-off is of that design at both levels, with its own
# sign-off runs. HANDOFF_DESIGN=frozen hands off the frozen design instead.
HANDOFF_DESIGN ?= $(if $(wildcard $(CURDIR)/build/eco/trg_top/results/6_final.odb),eco,frozen)
ifeq ($(HANDOFF_DESIGN),eco)
  HANDOFF_SECTOR_RESULTS ?= $(CURDIR)/build/eco/trg_sector/results
  HANDOFF_TOP_RESULTS ?= $(CURDIR)/build/eco/trg_top/results
  HANDOFF_KIT ?= $(CURDIR)/build/eco/kit
  HANDOFF_SECTOR_SIGNOFF ?= $(SIGNOFF_DIR)/trg_sector_eco
  HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/trg_top_eco
else
  HANDOFF_SECTOR_RESULTS ?= $(SECTOR_RESULTS)
  HANDOFF_TOP_RESULTS ?= $(TOP_WORK)/results
  HANDOFF_KIT ?= $(TOP_KIT)
  HANDOFF_SECTOR_SIGNOFF ?= $(SIGNOFF_DIR)/trg_sector
  HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/trg_top
endif

# A results folder of links for a view session: the final database, its parasitics and its
# constraints. A partition that its ECO finished can have the fill stage's constraints alone.
# Arguments: results folder, folder of links.
final_links = mkdir -p $(2) && ln -sf $(1)/6_final.odb $(2)/6_final.odb \
  && { [ ! -f $(1)/6_final.spef ] || ln -sf $(1)/6_final.spef $(2)/6_final.spef; } \
  && sdc=$(1)/6_final.sdc && { [ -f $$sdc ] || sdc=$(1)/6_1_fill.sdc; } && ln -sf $$sdc $(2)/6_final.sdc

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(wildcard $(HANDOFF_KIT)/*.lib)
HANDOFF_CORNERS := slow typical fast

# The netlist and the parasitics of each corner come from sign-off's run where it is newer than
# the routed database, else from the flow. Sign-off's netlist keeps the antenna diodes, which both
# extractions connect, and the flow's leaves them out. Arguments: design, sign-off's folder,
# results folder, target folder.
handoff_extraction = fresh=1; \
  for file in parasitics/ss_100C_1v60.spef parasitics/tt_025C_1v80.spef parasitics/ff_n40C_1v95.spef layout/final.v; do \
    [ $(2)/$$file -nt $(3)/6_final.odb ] || fresh=0; \
  done; \
  if [ $$fresh -eq 1 ]; then \
    echo "$(1): netlist and parasitics by corner from $(2)"; \
    cp $(2)/layout/final.v $(4)/$(1).v || exit 1; \
    for pair in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
      cp $(2)/parasitics/$${pair\#*:}.spef $(4)/$(1)_$${pair%%:*}.spef || exit 1; \
    done; \
  else \
    echo "$(1): netlist and parasitics from the flow, without the antenna diodes in the netlist"; \
    cp $(3)/6_final.v $(4)/$(1).v && cp $(3)/6_final.spef $(4)/$(1).spef || exit 1; \
  fi

handoff: handoff-sector handoff-top
	@echo "hand-off of the $(HANDOFF_DESIGN) design in $(HANDOFF_DIR)"

# The sessions run in a work folder of the hand-off, with the partition's results linked in, so
# that nothing is written into the partition's build while the top's flow reads it.
HANDOFF_SECTOR = $(HANDOFF_DIR)/trg_sector.new
HANDOFF_SECTOR_WORK = $(HANDOFF_DIR)/work/trg_sector

handoff-sector: $(addprefix $(HANDOFF_SECTOR_RESULTS)/6_final.,odb gds v spef)
	rm -rf $(HANDOFF_SECTOR) $(HANDOFF_SECTOR_WORK)
	mkdir -p $(HANDOFF_SECTOR) $(HANDOFF_SECTOR_WORK)/objects
	$(call final_links,$(HANDOFF_SECTOR_RESULTS),$(HANDOFF_SECTOR_WORK)/results)
	cd $(HANDOFF_SECTOR_WORK) && for corner in $(HANDOFF_CORNERS); do \
	  SECTOR_CORNER=$$corner SECTOR_ABSTRACT=$(HANDOFF_SECTOR) SECTOR_ABSTRACT_SOURCE=6_final FLOW_HOME=$(FLOW_HOME) \
	    $(SECTOR_OPENROAD) $(CURDIR)/$(SECTOR_FLOW)/abstract.tcl > views_$$corner.log 2>&1 \
	    || { cat views_$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_SECTOR_RESULTS)/6_final.gds $(HANDOFF_SECTOR)/trg_sector.gds
	$(call handoff_extraction,trg_sector,$(HANDOFF_SECTOR_SIGNOFF),$(HANDOFF_SECTOR_RESULTS),$(HANDOFF_SECTOR))
	for mode in func shift; do \
	  HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)" HANDOFF_ODB=$(HANDOFF_SECTOR_RESULTS)/6_final.odb \
	  HANDOFF_SDC_IN=$(CURDIR)/constraints/trg_sector_$$mode.sdc HANDOFF_SDC_OUT=$(HANDOFF_SECTOR)/trg_sector_$$mode.sdc \
	    openroad -no_init -no_splash -exit $(CURDIR)/flow/handoff_sdc.tcl > $(HANDOFF_SECTOR_WORK)/sdc_$$mode.log 2>&1 \
	    || { cat $(HANDOFF_SECTOR_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/trg_sector
	mv $(HANDOFF_SECTOR) $(HANDOFF_DIR)/trg_sector

# The top's views take the partition's Liberty of the same corner from its hand-off.
HANDOFF_TOP = $(HANDOFF_DIR)/trg_top.new
HANDOFF_TOP_WORK = $(HANDOFF_DIR)/work/trg_top

handoff-top: handoff-sector $(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb sdc gds v spef)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/trg_top.gds
	$(call handoff_extraction,trg_top,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP))
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_TOP)/trg_top_$$corner.spef; \
	  [ -f $$spef ] || spef=$(HANDOFF_TOP)/trg_top.spef; \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEWS_SDC=$(HANDOFF_TOP_RESULTS)/6_final.sdc \
	  VIEWS_SPEF=$$spef KIT_VIEWS=$(HANDOFF_KIT) SECTOR_VIEWS=$(HANDOFF_DIR)/trg_sector VIEWS_WORK=$(HANDOFF_TOP_WORK) \
	  VIEWS_OUT=$(HANDOFF_TOP) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/views.tcl \
	    > $(HANDOFF_TOP_WORK)/views_$$corner.log 2>&1 \
	    || { cat $(HANDOFF_TOP_WORK)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS) $(HANDOFF_DIR)/trg_sector/trg_sector_slow.lib" \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_SDC_IN=$(CURDIR)/constraints/trg_top_$$mode.sdc HANDOFF_SDC_OUT=$(HANDOFF_TOP)/trg_top_$$mode.sdc \
	    openroad -no_init -no_splash -exit $(CURDIR)/flow/handoff_sdc.tcl > $(HANDOFF_TOP_WORK)/sdc_$$mode.log 2>&1 \
	    || { cat $(HANDOFF_TOP_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/trg_top
	mv $(HANDOFF_TOP) $(HANDOFF_DIR)/trg_top
