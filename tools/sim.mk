# Simulation commands: the top bench's runs and the heap's unit test

SIM_THREADS := 2
SIM_DIR := build/sim
SIM_MODELS := $(wildcard tb/cells/*.sv tb/macros/*.sv)
BENCH_RUNS := workload:1 gptp:2 heap_order:3 late_stall:4 core_reset:5 apb_reset:6 \
              both_resets:7 deviation:8 errors:9 time_step:10 registers:11 heap_fill:12

.PHONY: test test-bench test-heap enables-bench

test:
	@$(MAKE) --no-print-directory -k test-heap test-bench; \
	  status=$$?; \
	  passed=$$(grep -lx "pass" $(SIM_DIR)/*.result 2> /dev/null | wc -l); \
	  total=$$(ls $(SIM_DIR)/*.result 2> /dev/null | wc -l); \
	  echo "$$passed passed, $$((total - passed)) failed"; \
	  exit $$status

$(SIM_DIR):
	mkdir -p $@

# Run every run of the top bench in the simulator, each with its seed
test-bench: | $(SIM_DIR)
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) model/dstt_model_pkg.sv tb/dstt_tb.sv > $(SIM_DIR)/bench.f
	@rm -f $(SIM_DIR)/bench_*.result; \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  echo "simulate: bench run $$name, seed $$seed"; \
	  poppy sim -f $(SIM_DIR)/bench.f --top dstt_tb --threads $(SIM_THREADS) --seed $$seed \
	    +test=$$name +seed=$$seed +period_ns=0.909 > $(SIM_DIR)/bench_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/bench_$$name.log)" = "BENCH PASS" ]; then \
	    echo "  pass: $$(grep '^FIGURE' $(SIM_DIR)/bench_$$name.log | tr '\n' ' ')"; \
	    echo pass > $(SIM_DIR)/bench_$$name.result; \
	  else \
	    echo "  FAIL: see $(SIM_DIR)/bench_$$name.log"; grep -m 3 "ERROR\|FAIL" $(SIM_DIR)/bench_$$name.log; \
	    echo FAIL > $(SIM_DIR)/bench_$$name.result; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Run the heap's cycle-level unit test
test-heap: | $(SIM_DIR)
	@echo "simulate: heap unit test"
	@poppy sim $(COMMON_RTL) rtl/port/dstt_heap.sv rtl/port/dstt_heap_stage.sv $(SIM_MODELS) \
	  tb/heap/dstt_heap_tb.sv --top dstt_heap_tb --threads $(SIM_THREADS) --seed 1 \
	  > $(SIM_DIR)/heap_unit.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/heap_unit.log)" = "BENCH PASS" ]; then \
	    echo "  pass"; echo pass > $(SIM_DIR)/heap_unit.result; \
	  else \
	    echo "  FAIL: see $(SIM_DIR)/heap_unit.log"; echo FAIL > $(SIM_DIR)/heap_unit.result; exit 1; \
	  fi

# Count the memories' read and write enables in one bench run, with the counters
# bound into the memory models from a file beside the bench. ENABLES_WATCHDOG_NS
# cuts a trial run short, which then ends as a bench failure by design.
ENABLES_RUN ?= heap_fill:12
ENABLES_WATCHDOG_NS ?=
enables-bench: | $(SIM_DIR)
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) model/dstt_model_pkg.sv tb/dstt_tb.sv \
	  tests/activity/macro_enables.sv > $(SIM_DIR)/enables.f
	@name=$(firstword $(subst :, ,$(ENABLES_RUN))); seed=$(lastword $(subst :, ,$(ENABLES_RUN))); \
	echo "simulate: memory enables in bench run $$name, seed $$seed, log in $(SIM_DIR)/enables_$$name.log"; \
	poppy sim -f $(SIM_DIR)/enables.f --top dstt_tb --threads $(SIM_THREADS) --seed $$seed \
	  +test=$$name +seed=$$seed +period_ns=0.909 $(if $(ENABLES_WATCHDOG_NS),+watchdog_ns=$(ENABLES_WATCHDOG_NS)) \
	  > $(SIM_DIR)/enables_$$name.log 2>&1; \
	python3 scripts/enable_rates.py $(SIM_DIR)/enables_$$name.log | tee $(SIM_DIR)/enables_$$name.txt
