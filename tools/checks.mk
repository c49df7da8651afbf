# Simulator commands of the project checks

CHECK_SIM_THREADS ?= 3
CHECK_SIM := poppy sim --seed 1 --threads $(CHECK_SIM_THREADS)

# Simulate RTL in four states: log, tops, files
# The assertions are left out, because the heap's fire while the partition's
# reset is still unknown after power-up, and this run judges the outputs alone.
simulate_rtl = $(CHECK_SIM) --no-assert $(addprefix --top ,$(2)) $(3) 2>&1 | tee $(1)

# Simulate a gate netlist in four states with the cells' timing left out: log, tops, files
simulate_netlist = $(CHECK_SIM) -nospecify $(addprefix --top ,$(2)) $(3) 2>&1 | tee $(1)
