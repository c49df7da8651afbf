# Port partition sign-off
include = "signoff/dstt_port.limits.toml"
design = "designs/dstt_port.json"
patience = 3

[files]
synth = "build/synth/port/dstt_port.v"
def = "build/pnr/port/final/dstt_port.def"
gds = "build/pnr/port/final/dstt_port.gds"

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
