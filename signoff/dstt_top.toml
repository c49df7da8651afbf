# Top level sign-off
include = "signoff/dstt_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/top/dstt_top.v"
def = "build/pnr/top/final/dstt_top.def"
gds = "build/pnr/top/final/dstt_top.gds"

# Modes from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/dstt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dstt_top.sdc"]

# Scan and test ports: the north budget on clk, the APB budget on pclk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Hardened partition
[[macro]]
name = "dstt_port"
lef = "build/pnr/port/final/dstt_port.lef"
gds = "build/pnr/port/final/dstt_port.gds"
lib = { slow = "build/pnr/port/final/dstt_port_SS.lib", typical = "build/pnr/port/final/dstt_port_TT.lib", fast = "build/pnr/port/final/dstt_port_FF.lib" }
report = "build/signoff/dstt_port/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped after the floorplan and stitched by location after global placement"
