# Port partition sign-off, release 1.2 ECO
include = "signoff/dstt_port_eco.limits.toml"
design = "designs/dstt_port_eco.json"
patience = 3

[files]
synth = "build/eco/synth/port/dstt_port.v"
def = "build/eco/port/final/dstt_port.def"
gds = "build/eco/port/final/dstt_port.gds"

# Release 1.1's routed partition, rebuilt by make and checked against its SHA-256
[frozen]
start = "build/pnr/port/final/dstt_port.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds FREE_CELLS_MIN to release 1.1's routed partition and moves no start cell"
# The nine new flops join the tree's leaf clknet_leaf_56_clk, and the 66 cells of
# the old read data cones of bits 8:0, which drive nothing once the new cones
# are in, are removed (make eco-route-port lists them)
except = [
  "u_registers.free_cells_min*",
  "_061688_", "_061689_", "_061799_", "_069969_", "_069970_", "_069971_",
  "_069972_", "_069973_", "_069974_", "_069975_", "_069976_", "_069977_",
  "_069978_", "_069979_", "_069980_", "_076843_", "_076844_", "_076849_",
  "_076855_", "_076856_", "_076857_", "_076858_", "_076859_", "_076860_",
  "_076861_", "_076862_", "_076863_", "_076864_", "_076865_", "_076866_",
  "_076867_", "_076868_", "_076869_", "_076870_", "_076871_", "_076872_",
  "_076873_", "_076874_", "_076875_", "_076876_", "_076877_", "_076878_",
  "_076879_", "_076880_", "_076881_", "_076882_", "_076883_", "_076884_",
  "_076885_", "_076886_", "_076887_", "_076888_", "_076889_", "_076890_",
  "_076891_", "_076892_", "_076893_", "_076894_", "_076895_", "_076941_",
  "_076942_", "_076943_", "_083880_", "_083881_", "_083882_", "_083883_",
]

# Size of the ECO, from its trial route (runs/eco_port_1.rst)
[[goal]]
figure = "cells_added"
max = 190

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 460

# Modes from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/dstt_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dstt_port.sdc"]

# Partition budget from flat timing of the six contexts: 500 ps to the top on the north pins
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "t5g_time*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# South pins: the MAC budget plus the top's port buffers and the skew between the levels
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [-0.018, 0.49]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.56]

# Scan shift: 30% of the tester's period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Memories behind their wrappers
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered along the clock tree once it is built"
