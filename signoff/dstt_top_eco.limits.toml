# Kariba-DSTT top level limits, ECO of release 1.1
kind = "block"
kit = "asap7"
cells = 60000

# Core and APB clocks, and both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in the functional mode, from the mean clock arrival
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "t5g_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Static IR drop: 3% per rail, shared between the levels
[limits]
ir_drop_pct = 2.5

# Partitions route on M1 to M6; the top on M1 to M7, with M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput from the workload run: lowest port rate (Mb/s) and burst acceptance (%)
[[goal]]
figure = "bench_port_min_mbps"
min = 2500

[[goal]]
figure = "bench_ingress_burst_pct"
min = 100

# Outline frozen at RTL freeze: 1,233.792 x 196.560 um
[[goal]]
figure = "die_area_um2"
max = 242515

# Power of the whole design at TT on the workload, half of release 1.0 (670 mW)
[[goal]]
figure = "power_mw"
max = 335
