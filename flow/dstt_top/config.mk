# Top level layout settings

export DESIGN_NAME = dstt_top
export DESIGN_NICKNAME = dstt_top
export PLATFORM = asap7

# Design inputs, with the partition's abstract and views as copied for this build
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/dstt_top
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export TOP_NETLIST ?= $(PROJECT_ROOT)/build/synth/top/dstt_top.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dstt_top.sdc
export PORT_VIEWS ?= $(PROJECT_ROOT)/build/pnr/top/partition
export PORT_FINAL ?= $(PROJECT_ROOT)/build/pnr/port/final

# Libraries: LVT first, so flops, clock buffers, taps and fillers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PORT_VIEWS)/dstt_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEWS)/dstt_port_SS.lib
export ADDITIONAL_GDS = $(PORT_FINAL)/dstt_port.gds
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Floorplan
# Outline frozen at RTL freeze (um); the floorplan script stops if the netlist outgrows it
export DIE_AREA = 0 0 1233.792 196.560
export CORE_AREA = 0.864 1.080 1232.928 195.480
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# Cut the rows across each whole channel (half of TOP_CHANNEL a side), so that
# no repair or clock buffer can land in a plain channel
export MACRO_ROWS_HALO_X = 4.32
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
# The tree's trunks are kept to M6 and M7, where the detailed router puts them
# for their lower resistance. With M4 open to them the global router laid 60%
# of their horizontal length on M4, at 20 ohm/um in the estimate against 12 on
# M6, where 88% of it ended. The nets at the registers keep the signal layers.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Stitch the scan chains by location, ahead of the reorder on the clock tree
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = {scan_in[4] scan_out[4] clk} {scan_in[5] scan_out[5] pclk}
export SKIP_REPORT_METRICS = 1

# Corners from the clock tree on, each with the partition's own view, or with
# its budget view where routing repairs the top against the partition's budgets
export CORNERS ?= slow fast
export PORT_TIMING_VIEWS ?= $(PORT_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_TIMING_VIEWS)/dstt_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_TIMING_VIEWS)/dstt_port_FF.lib

# Clock tree
# The tree's step skips its own repair, because the port budgets move with
# the tree: the hook reads the constraints again once the tree stands,
# restitches the scan chains along the tree, then repairs setup and hold.
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC ?= $(PROJECT_ROOT)/constraints/dstt_top.sdc

# Partition clock delay cells, and the delay of one at the slow corner in ps
export PARTITION_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PARTITION_CLOCK_STEP = 26

# Partitions whose routed clock lags the placed estimate, with the lag in ps
# Flat timing on the routed top read the registers of u_port0 and u_port1 26 to
# 28 ps later at SS than the placed estimate had left them, and the others within
# 6 ps (repair_1). With that lag u_port0's MAC ready input had no window between
# its late and early budgets, so their lead is taken less the lag.
export PARTITION_CLOCK_LAG = u_port0 27 u_port1 26

# Time the top in the functional mode from the tree on
# The functional mode holds scan_en and test_mode at 0, so no step from the tree
# on times their nets. The constraints' flow mode, in which the top is timed
# before the tree, bounds both to 10 ns from their pins, and make
# check-test-controls measures that bound on the routed top at SS and FF. Scan
# data paths are timed in the functional mode too.
export CONSTRAINTS_MODE = func

# Repair margins, in ps
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
# Hold cells that the global routes show to be spare by this much beyond the
# margin are taken out before the repair at global routing, which covers the
# few ps by which that estimate and extraction differ
export HOLD_TRIM_GUARD = 5

# Repair margins after detailed routing, in ps
# Both keep 10 ps, because the repair's quick extraction leaves out the fill,
# which then took about 6 ps of setup from the input ports' paths into the west
# block, and left hold at the fast corner 0.4 ps short with a 3 ps margin.
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 10

# Budget ECO after routing (flow/common/budget_eco.tcl), on the budget views
# The routed repair pads an early miss at a partition input with whole hold
# cells. On the layout of release_2 the ready input of u_port1
# read -3.8 ps early at FF with 13.9 ps of late slack at SS, where one more
# hold cell costs more than that, and flat timing found that pin 2.0 ps before
# its early budget. The ECO sizes the top's buffers on such a path instead, to
# the sizes that reach the early target with the most late slack kept. The
# list holds the plain buffers up to x12 in RVT and LVT. As that pin's input
# buffer, x16f and x24 took about half of their gain at FF from the port's load
# on the driving cell that the constraints assume, which chip integration does
# not keep, and x12 a fifth.
export ECO_PARTITION = dstt_port
export ECO_EARLY_TARGET = 0
export ECO_MAX_CELLS = 3
export ECO_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The ECO also swaps hold cells to a faster Vt of the same size on the top's
# register paths that end under the late target at SS, to the masters that
# reach it with the most early slack left at FF, never under the hold target.
# On the time input paths the routed repair left more hold padding than the
# routed wires need (top_eco_2), since it pads with whole cells and its setup
# repair does not take one out. The hold target is the routed hold margin, and
# the late target the routed setup margin with 15 ps more, since flat timing
# read those paths up to 13.5 ps slower than the ECO's extraction.
export ECO_LATE_TARGET = 25
export ECO_HOLD_TARGET = 10
# Sign-off at FF found two time bus inputs short of hold, t5g_time[15] by 3.9 ps
# and t5g_time[24] by 2.5 ps, with 35.9 and 31.8 ps of setup left at SS, which the
# routed repair had left 3.5 and 4.4 ps early in this stage's timing, under its
# margin (make_signoff_3). Each gets one LVT hold cell in front of its register.
export ECO_HOLD_ENDS = time_now[15]$$_DFF_P_/D time_now[24]$$_DFF_P_/D
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
# Partition inputs over their late budget on the budget views get the same swaps,
# to 3 ps of late slack, the spread of the MAC ready pins' gap to flat timing,
# with the early target above kept.
export ECO_BUDGET_LATE_TARGET = 3
export ECO_LATE_BUFFERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL \
  HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL

# Budget views at routing, in ps
# The routed repair times the partitions by budget views, whose input setup and
# hold checks and output late and early arcs these offsets move, so that the
# router's timing of each partition pin matches the share that flat timing
# measures there: input setup, input hold, output late, output early, and the
# north inputs' hold. They are correlated on the mean gap of the MAC ready, read
# data and north input pins at each corner (make budget-shares-top after make
# flat-timing). With the memory clock feeds of port_clock_1 the offsets of
# release_3 had the router read the ready pins' late shares 28 to 35 ps earlier
# than flat timing at SS, and flat timing found every ready input over its late
# budget (top_eco_2). The north inputs start at the top's registers, whose hold
# the router credits with the clock's common path, and read 43 ps later in the
# router at FF than in flat timing, so they take a hold offset of their own.
# The repaired partition's views moved the ready pins' shares 10 to 13 ps later
# in the router than in flat timing, which found the ready inputs of u_port0 to
# u_port2 up to 8.8 ps before their early budget (repair_1), so the offsets were
# correlated again on that layout.
TOP_BUDGET_OFFSETS_SS = 38.3 27.2 23.3 49.8 -30.6
TOP_BUDGET_OFFSETS_FF = 31.9 13.7 19.9 28.8 -16.7
