# Simulator commands of the project checks

CHECK_SIM_THREADS ?= 3
CHECK_SIM := poppy sim --seed 1 --threads $(CHECK_SIM_THREADS)

# Simulate RTL in four states with the design's assertions on: log, tops, files
# The run fails on its exit status and on any failed assertion in the log,
# because a testbench prints its own verdict whatever the assertions report.
simulate_rtl = { $(CHECK_SIM) $(addprefix --top ,$(2)) $(3) 2>&1 | tee $(1); simulator_status=$$?; \
  assertion_failures=$$(grep -c '\[ProcAssertFail\]' $(1)); \
  echo "simulate: $${assertion_failures:-unknown} failed assertions, exit status $$simulator_status"; \
  test $$simulator_status -eq 0 && test "$$assertion_failures" = 0; }

# Simulate a gate netlist in four states with the cells' timing left out: log, tops, files
simulate_netlist = $(CHECK_SIM) -nospecify $(addprefix --top ,$(2)) $(3) 2>&1 | tee $(1)
