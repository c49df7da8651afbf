# Top level layout settings

export DESIGN_NAME = dstt_top
export DESIGN_NICKNAME = dstt_top
export PLATFORM = asap7

# Design inputs, with the placed partition's abstract
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/dstt_top
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export TOP_NETLIST ?= $(PROJECT_ROOT)/build/synth/top/dstt_top.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dstt_top.sdc
export PORT_VIEWS ?= $(PROJECT_ROOT)/build/pnr/port/views

# Libraries: LVT first, so flops, clock buffers, taps and fillers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PORT_VIEWS)/dstt_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEWS)/dstt_port_ss.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Strip plan: the south strip holds the MAC port buffers, the band the buses
# and their pipeline registers, and the channels between partitions stay
# plain. The band is 30 um, since up to about 800 nets run side by side in it
# on M2, M4 and M6 alone: no horizontal layer above the partitions carries signals.
export TOP_SOUTH_STRIP = 4.32
export TOP_BAND = 30.24
export TOP_CHANNEL = 8.64

# Routing layers: signals to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = {scan_in[4] scan_out[4] clk} {scan_in[5] scan_out[5] pclk}
export SKIP_REPORT_METRICS = 1
