PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SECTOR_FLOW = $(PROJECT_DIR)/flow/trg_sector
export SECTOR_CONSTRAINTS = $(PROJECT_DIR)/constraints

# DESIGN
export DESIGN_NAME = trg_sector
export DESIGN_NICKNAME = trg_sector
export PLATFORM = sky130hd
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/trg_sector.json))
export SDC_FILE = $(SECTOR_CONSTRAINTS)/trg_sector_flow.sdc
export SECTOR_SDC := $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SYNTHESIS
# Modules stay whole so that equal registers of different units are not merged across the die.
# The area script with plain gates in place of the adder map gave the shortest paths at ss. With
# the adder map the neighborhood sums ended 1.3 ns from the setup limit before any wire, and
# leaving ABC out of the coarse steps (-noabc) cost a fifth more area for no speed.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# FLOORPLAN
# The outline, the scan flops and the pins are set by the hooks from the netlist.
export PRE_FLOORPLAN_TCL = $(SECTOR_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(SECTOR_FLOW)/pins.tcl
export TAPCELL_TCL = $(SECTOR_FLOW)/tapcell.tcl
export PDN_TCL = $(SECTOR_FLOW)/pdn.tcl
export SECTOR_UTILIZATION = 0.52
export SECTOR_ASPECT = 1.25
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# Routability-driven placement inflated the cells by a quarter and packed the edges beside the
# ring and hit pins to 95%, and the clock tree then pushed cells there up to 220 um aside.
# Port buffers are plain buffers: left to choose, the placer took a delay cell.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(SECTOR_FLOW)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(SECTOR_FLOW)/padding.tcl
# Repairs keep 30% of the slew and capacitance limits free. Antenna diodes and the detailed
# router's detours load the nets after the last repair, and took a few up to 23% over the limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# CLOCK TREE
# Timing is repaired in the hook, after the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SECTOR_FLOW)/padding.tcl
export POST_CTS_TCL = $(SECTOR_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
# Antennas are repaired once after global routing, with a margin, in place of the flow's own
# pass. Slew and capacitance are repaired again before detailed routing, with the diodes in place.
export PRE_GLOBAL_ROUTE_TCL = $(SECTOR_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SECTOR_FLOW)/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_DETAIL_ROUTE_TCL = $(SECTOR_FLOW)/detail_route.tcl
