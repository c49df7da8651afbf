# Port partition layout settings

export DESIGN_NAME = dstt_port
export DESIGN_NICKNAME = dstt_port
export PLATFORM = asap7

# Design inputs
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PORT_FLOW_DIR = $(PROJECT_ROOT)/flow/dstt_port
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export PORT_NETLIST ?= $(PROJECT_ROOT)/build/synth/port/dstt_port.v
export SYNTH_NETLIST_FILES = $(PORT_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dstt_port.sdc

# Libraries: LVT first, so flops, clock buffers, taps and fillers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef \
                         $(MACRO_LEF_DIR)/fakeram_256x64.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib \
                         $(MACRO_LIB_DIR)/fakeram_256x64.lib \
                         $(MACRO_LIB_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Outline frozen at RTL freeze (um); the floorplan script stops if the netlist outgrows it
export DIE_AREA = 0 0 188.352 159.840
export CORE_AREA = 0.864 1.080 187.488 158.760
export PRE_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(PORT_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PORT_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Stitch the scan chains by location, ahead of the reorder on the clock tree
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
                     {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
export SKIP_REPORT_METRICS = 1

# Corners from the clock tree on: slow for setup, fast for hold, with the
# macros' typical view in both
export CORNERS ?= slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The tree's step skips its own repair, because the port budgets move with
# the tree: the hook reads the constraints again once the tree stands,
# restitches the scan chains along the tree, then repairs setup and hold.
export PRE_CTS_TCL = $(PORT_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PORT_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC ?= $(PROJECT_ROOT)/constraints/dstt_port.sdc
export MEMORY_CLOCK_GATE = ICGx8DC_ASAP7_75t_L

# Repair margins, in ps
# Hold inside a partition reads a few ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
# Hold cells that the global routes show to be spare by this much beyond the
# margin are taken out before the repair at global routing, which covers the
# few ps by which that estimate and extraction differ
export HOLD_TRIM_GUARD = 5

# Repair margins after detailed routing, in ps
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 10
