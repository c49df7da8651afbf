# Kariba-DSTT port partition limits, ECO of release 1.1
kind = "block"
kit = "asap7"
cells = 100000

# Core clock, and 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Static IR drop: 3% per rail, shared between the levels
[limits]
ir_drop_pct = 0.5

# Partitions route on M1 to M6; the top on M1 to M7, with M8 and M9 for power only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis (estimates)
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.8
fakeregfile_64x64 = 1.2

# Outline frozen at RTL freeze: 188.352 x 159.840 um, sized for 62% utilization
[[goal]]
figure = "die_area_um2"
max = 30107

# Power at TT on the workload, half of release 1.0 (108.4 mW)
[[goal]]
figure = "power_mw"
max = 54
