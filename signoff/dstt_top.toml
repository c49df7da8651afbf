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

# Word-aligned register map
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits are ignored"

# Resets, each entering its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "the core reset is asynchronous at the pin and synchronized in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset_sync.stage"]
reason = "the APB reset is asynchronous at the pin and synchronized in pclk"

# APB bridge: four-phase handshake and the core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.req"]
reason = "request and acknowledge of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_apb_bridge.u_apb_sync.stage"]
reason = "the core reset state is synchronized into pclk, so that accesses during a core reset end with an error"

# APB bridge: words held while the handshake that carries them is high
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_wdata", "u_apb_bridge.held_addr"]
to = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_addr"]
reason = "the access is held stable from before the request rises until the acknowledge returns, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata"]
to = ["u_apb_bridge.apb_prdata"]
reason = "the read data is held stable from before the acknowledge rises until the request falls, and the APB side loads it on the synchronized acknowledge"
