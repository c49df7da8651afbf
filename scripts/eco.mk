# Release 1.2: checks of the base and of the ECO layouts

ECO_BASE_SUMS := eco/release_1.1.sha256
ECO_CHECKS := build/eco/checks
ECO_FLAT := build/eco/flat
ECO_PORT_DEF := build/eco/port/final/dstt_port.def
ECO_PORT_ROUTED := build/eco/port/final/dstt_port.v
ECO_TOP_DEF := build/eco/top/final/dstt_top.def

.PHONY: check-base-eco checks-eco check-floorplan-eco flat-timing-eco budget-shares-eco

# The base build must give release 1.1's routed layouts byte for byte
check-base-eco:
	@echo "eco: routed DEFs of the base build against release 1.1"
	sha256sum --check --strict $(ECO_BASE_SUMS)

# The placed partition's floorplan and scan settings, on the ECO layout
check-floorplan-eco:
	CHECK_LEVEL=port CHECK_DEF=$(ECO_PORT_DEF) CHECK_CONFIG=flow/dstt_port/config.mk \
	  CHECK_LEFS="$(PNR_LEFS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The project's own checks on the ECO layouts and netlists
ECO_CHECK_TARGETS := check-vt check-channels check-memory-gates scan-shift-port scan-shift-top check-floorplan-eco
checks-eco:
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_CHECKS) CHECK_TARGETS="$(ECO_CHECK_TARGETS)" \
	  CHECK_VT_INPUTS="--netlist dstt_port build/eco/synth/port/dstt_port.v --netlist dstt_top $(TOP_NETLIST) \
	    --def dstt_port $(ECO_PORT_DEF) --def dstt_top $(ECO_TOP_DEF)" \
	  CHECK_CHANNELS_DEF=$(ECO_TOP_DEF) CHECK_GATES_DEF=$(ECO_PORT_DEF) \
	  CHECK_SCAN_PORT_NETLIST=$(ECO_PORT_ROUTED)

# Flat timing in the six contexts on the ECO partition's netlist and wires, then
# the router's budget shares of the unchanged top against it
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_FLAT) FLAT_PORT_NETLIST=$(ECO_PORT_ROUTED) \
	  FLAT_PORT_SPEF=build/eco/port/results/asap7/dstt_port/base/6_final.spef

budget-shares-eco:
	$(MAKE) --no-print-directory budget-shares-top FLAT=$(ECO_FLAT)
