export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = trg_top
export DESIGN_NICKNAME = trg_top
export PLATFORM = sky130hd

# VIEWS
# The SRAM views are run-time copies with antenna areas and without the 0.04 ns slew limit. The
# partition's LEF is a run-time copy with antenna areas on its inputs.
KIT_VIEWS ?= $(BUILD_DIR)/kit
SECTOR_VIEWS ?= $(BUILD_DIR)/trg_sector/abstract
SECTOR_LEF ?= $(KIT_VIEWS)/trg_sector.lef
SECTOR_GDS ?= $(BUILD_DIR)/trg_sector/results/6_final.gds
SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_VIEWS)/$(sram)_TT_1p8V_25C.lib)
STDCELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_VIEWS)/$(sram).lef) $(SECTOR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Until the partition is routed, its GDS is missing and its cell stays empty in the top's GDS.
ifneq ($(wildcard $(SECTOR_GDS)),)
  export ADDITIONAL_GDS += $(SECTOR_GDS)
else
  export GDS_ALLOW_EMPTY = trg_sector
endif

# Until the partition has timing views it is a black box with the outline LEF alone.
ifeq ($(words $(wildcard $(SECTOR_VIEWS)/trg_sector_slow.lib $(SECTOR_VIEWS)/trg_sector_fast.lib)),2)
  export ADDITIONAL_LIBS += $(SECTOR_VIEWS)/trg_sector_slow.lib
  export SLOW_LIB_FILES += $(SECTOR_VIEWS)/trg_sector_slow.lib
  export FAST_LIB_FILES += $(SECTOR_VIEWS)/trg_sector_fast.lib
else
  export SYNTH_BLACKBOXES = trg_sector
endif

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  trg_pkg.sv trg_neighbor_pkg.sv trg_clock_gate.sv trg_sync.sv trg_reset_sync.sv \
  trg_sector_in.sv trg_window.sv trg_mirror.sv trg_neighbor.sv trg_classify.sv trg_sector.sv \
  trg_link_in.sv trg_map_ram.sv trg_map.sv trg_router.sv trg_decide.sv trg_hist_ram.sv \
  trg_history.sv trg_ahb.sv trg_cfg_bridge.sv trg_cfg.sv trg_top.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/trg_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ADDER_MAP_FILE :=

# SCAN
# Flops become scan flops before any constraint is read, since the swap makes new instances.
# Synchronizer stages stay off the chains.
export TOP_DONT_SCAN = u_trig_rst_sync.* u_trig_rst_fab_sync.* u_trig_down_sync.* \
  u_cfg_bridge.u_req_sync.* u_cfg_bridge.u_ack_sync.* u_history.u_frozen_sync.*
export POST_SYNTH_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# FLOORPLAN
export TOP_CORE_MARGIN = 10
export TOP_CHANNEL = 40
export TOP_SOUTH_STRIP = 70
export TOP_NORTH_STRIP = 40
export TOP_SIDE_STRIP = 270
export TOP_MAP_SPACING = 60
export TOP_SRAM_MARGIN = 50
export TOP_BAND_CHANNEL = 110
export TOP_SRAM_TOP_GRID = 6.9 0.8
export TOP_MACRO_HALO = 5
export TOP_KEEPOUT_SIZE = 150
export TOP_KEEPOUT_FROM_EAST = 0.40
export TOP_KEEPOUT_FROM_SOUTH = 0.35
export TOP_KEEPOUT_GAP = 2
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
# Repeaters for every net between band B and the partitions stand fixed at their stations before
# the placer builds the logic round them.
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/strip_repeaters.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_release.tcl
export TOP_REPEATER = sky130_fd_sc_hd__buf_4
export PLACE_DENSITY = 0.55
# Routability mode counted the fixed repeater stations as congestion, inflated the cells by 135%,
# never brought the overflow under 0.12 and diverged (GPL-0305). Congestion is judged at global
# route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Repair keeps half the slew limit in hand, since the diodes that antenna repair adds later load
# the nets they protect. The SRAMs' data outputs allow 27.6 fF, and the extracted load came out
# a tenth over the estimate on long nets.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# Repair may change a gate's footprint. An a2111oi_1 in the AHB decode leaves its output at 0.49 ns
# with no load at ss, over the 0.375 ns that the margin leaves, and repair held to the footprint
# added buffers behind it without end until the timer's stack overflowed.
export MATCH_CELL_FOOTPRINT = 0

# CLOCK TREE AND TIMING REPAIR
# The partition trunk and the north strip root are placed before the tree is built, and joined to
# it and balanced afterwards.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export TOP_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_8
export TOP_CLOCK_GROUP = 100
export TOP_CLOCK_SLEW = 0.15
export TOP_GATE_LATE = 0.25
export TOP_LEAF_EARLY = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# The flow's own antenna repair after global routing is replaced by one with a ratio margin.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
