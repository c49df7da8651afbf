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

# Memory clock pins' arrivals in release 1.0 at SS and FF (ps, late rising edge on
# the flow's extracted wires), from make report-recovery on the release 1.0 layout
# as tabled in runs/release_2.rst
export MEMORY_CLOCK_ARRIVALS = g_heap[0].u_heap.g_ram[5].u_ram.u_macro/rclk 304.2 g_heap[0].u_heap.g_ram[5].u_ram.u_macro/wclk 304.8 g_heap[0].u_heap.g_ram[6].u_ram.u_macro/rclk 305.3 g_heap[0].u_heap.g_ram[6].u_ram.u_macro/wclk 304.6 g_heap[0].u_heap.g_ram[7].u_ram.u_macro/rclk 265.5 g_heap[0].u_heap.g_ram[7].u_ram.u_macro/wclk 266.2 g_heap[1].u_heap.g_ram[5].u_ram.u_macro/rclk 274.7 g_heap[1].u_heap.g_ram[5].u_ram.u_macro/wclk 275.3 g_heap[1].u_heap.g_ram[6].u_ram.u_macro/rclk 264.6 g_heap[1].u_heap.g_ram[6].u_ram.u_macro/wclk 265.2 g_heap[1].u_heap.g_ram[7].u_ram.u_macro/rclk 266.5 g_heap[1].u_heap.g_ram[7].u_ram.u_macro/wclk 267.1 g_heap[2].u_heap.g_ram[5].u_ram.u_macro/rclk 270.3 g_heap[2].u_heap.g_ram[5].u_ram.u_macro/wclk 270.9 g_heap[2].u_heap.g_ram[6].u_ram.u_macro/rclk 276.2 g_heap[2].u_heap.g_ram[6].u_ram.u_macro/wclk 276.9 g_heap[2].u_heap.g_ram[7].u_ram.u_macro/rclk 261.4 g_heap[2].u_heap.g_ram[7].u_ram.u_macro/wclk 260.8 g_payload[0].u_sram.u_macro/clk 297.0 g_payload[1].u_sram.u_macro/clk 295.9 g_payload[2].u_sram.u_macro/clk 253.7 g_payload[3].u_sram.u_macro/clk 258.7 u_desc_bank0.u_macro/clk 256.1 u_desc_bank1.u_macro/clk 252.2
export MEMORY_CLOCK_ARRIVALS_FAST = g_heap[0].u_heap.g_ram[5].u_ram.u_macro/rclk 176.1 g_heap[0].u_heap.g_ram[5].u_ram.u_macro/wclk 176.7 g_heap[0].u_heap.g_ram[6].u_ram.u_macro/rclk 177.1 g_heap[0].u_heap.g_ram[6].u_ram.u_macro/wclk 176.5 g_heap[0].u_heap.g_ram[7].u_ram.u_macro/rclk 159.1 g_heap[0].u_heap.g_ram[7].u_ram.u_macro/wclk 159.6 g_heap[1].u_heap.g_ram[5].u_ram.u_macro/rclk 165.8 g_heap[1].u_heap.g_ram[5].u_ram.u_macro/wclk 166.3 g_heap[1].u_heap.g_ram[6].u_ram.u_macro/rclk 160.8 g_heap[1].u_heap.g_ram[6].u_ram.u_macro/wclk 161.3 g_heap[1].u_heap.g_ram[7].u_ram.u_macro/rclk 158.2 g_heap[1].u_heap.g_ram[7].u_ram.u_macro/wclk 158.8 g_heap[2].u_heap.g_ram[5].u_ram.u_macro/rclk 160.3 g_heap[2].u_heap.g_ram[5].u_ram.u_macro/wclk 160.9 g_heap[2].u_heap.g_ram[6].u_ram.u_macro/rclk 164.0 g_heap[2].u_heap.g_ram[6].u_ram.u_macro/wclk 164.6 g_heap[2].u_heap.g_ram[7].u_ram.u_macro/rclk 157.8 g_heap[2].u_heap.g_ram[7].u_ram.u_macro/wclk 157.2 g_payload[0].u_sram.u_macro/clk 175.0 g_payload[1].u_sram.u_macro/clk 173.9 g_payload[2].u_sram.u_macro/clk 151.0 g_payload[3].u_sram.u_macro/clk 153.7 u_desc_bank0.u_macro/clk 151.3 u_desc_bank1.u_macro/clk 149.8

# Memory clock feeds: how much later the estimate after the tree reads than the
# routed layout at SS and FF (ps, and ps for each um of the tap's wire, fitted
# in runs/port_clock_1.rst), the reach of a tap (um), the tap buffer and its
# first guess of delay at SS and FF, and the delay cells with theirs (ps)
export MEMORY_CLOCK_ESTIMATE_BIAS = 1.2 0.12
export MEMORY_CLOCK_ESTIMATE_BIAS_FAST = 0.5 0.07
export MEMORY_CLOCK_FEED_REACH = 60
export MEMORY_CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export MEMORY_CLOCK_TAP_DELAY = 28 16
export MEMORY_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_SL 15.9 9.4 BUFx2_ASAP7_75t_L 18.8 10.4 BUFx2_ASAP7_75t_R 24.0 12.1
export MEMORY_CLOCK_DELAY_MAX = 9
export MEMORY_CLOCK_CHAIN_FLOOR = 40
export MEMORY_CLOCK_ROUNDS = 5
export MEMORY_CLOCK_TOLERANCE = 2
