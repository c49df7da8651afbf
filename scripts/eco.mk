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

# The merged top's DEF must be release 1.1's, byte for byte
.PHONY: check-top-eco
check-top-eco:
	@want=$$(awk '$$2 == "build/pnr/top/final/dstt_top.def" {print $$1}' $(ECO_BASE_SUMS)); \
	have=$$(sha256sum $(ECO_TOP_DEF) | cut -d ' ' -f 1); \
	if [ -n "$$want" ] && [ "$$want" = "$$have" ]; then \
	  echo "eco: pass  $(ECO_TOP_DEF) is release 1.1's routed top DEF"; \
	else \
	  echo "eco: FAIL  $(ECO_TOP_DEF) differs from release 1.1's routed top DEF ($${want:-no recorded sum})"; exit 1; \
	fi

# The placed partition's floorplan and scan settings, on the ECO layout
check-floorplan-eco:
	CHECK_LEVEL=port CHECK_DEF=$(ECO_PORT_DEF) CHECK_CONFIG=flow/dstt_port/config.mk \
	  CHECK_LEFS="$(PNR_LEFS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The project's own checks on the ECO layouts and netlists
ECO_CHECK_TARGETS := check-top-eco check-vt check-channels check-memory-gates scan-shift-port scan-shift-top check-floorplan-eco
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

# Release 1.2 hand-off: the ECO partition, the unchanged top merged with it,
# both ECO sign-off runs and the flat timing on the ECO partition
ECO_PORT_RUN ?= dstt_port_eco
ECO_TOP_RUN ?= dstt_top_eco
ECO_HANDOFF_VARS = PNR_BUILD=$(CURDIR)/build/eco HANDOFF=$(CURDIR)/build/handoff_1.2 \
  HANDOFF_WORK=$(CURDIR)/build/handoff_work_1.2 HANDOFF_PORT_RUN=$(ECO_PORT_RUN) HANDOFF_TOP_RUN=$(ECO_TOP_RUN) \
  HANDOFF_LAYOUTS=handoff-layouts-eco FLAT=$(ECO_FLAT) HANDOFF_TITLE="Kariba-DSTT release 1.2 hand-off"
.PHONY: handoff-eco check-handoff-eco handoff-layouts-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

check-handoff-eco:
	$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF_VARS)

# The ECO layouts are built by their own targets; this step only checks that
# they and the flat timing on them stand, and carries the flat verdict over
handoff-layouts-eco:
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(PORT_FINAL)/dstt_port.gds $(PORT_FINAL)/dstt_port.v $(PORT_RESULTS)/6_final.odb \
	  $(TOP_FINAL)/dstt_top.gds $(TOP_RESULTS)/6_final.odb $(FLAT)/summary.txt; do \
	  test -f $$file || { echo "handoff: $$file is missing; make eco-merge-top and flat-timing-eco first"; exit 1; }; \
	done
	@for run in $(FLAT_RUNS); do \
	  test $(FLAT)/$$run/summary.tsv -nt $(PORT_FINAL)/dstt_port.v || \
	    { echo "handoff: flat timing $$run is older than the ECO partition"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)/flat_verdict
	@cd $(FLAT) && cp --parents $(FLAT_RUNS:%=%/summary.tsv) $(HANDOFF_WORK)/flat_verdict
	@tclsh scripts/flat_summary.tcl $(HANDOFF_WORK)/flat_verdict $(FLAT_RUNS) | grep "^flat: \(PASS\|FAIL\)" \
	  > $(HANDOFF_WORK)/flat_verdict.txt || true
	@cat $(HANDOFF_WORK)/flat_verdict.txt

# Static IR drop of both ECO levels together, from their sign-off reports
.PHONY: check-ir-sum-eco
check-ir-sum-eco:
	$(MAKE) --no-print-directory check-ir-sum CHECKS=$(ECO_CHECKS) \
	  CHECK_IR_REPORTS="dstt_port=build/signoff/dstt_port_eco/report.json dstt_top=build/signoff/dstt_top_eco/report.json"

# Picture of the ECO's region of the partition, its new cells marked
.PHONY: picture-eco
picture-eco:
	mkdir -p doc/images
	PICTURE_LEFS="$(PNR_LEFS)" PICTURE_DEF=$(ECO_PORT_DEF) PICTURE_FILE=$(CURDIR)/doc/images/dstt_port_eco.png \
	  PICTURE_INSTANCES="eco_* u_registers.free_cells_min*" PICTURE_MARGIN=4 PICTURE_RESOLUTION=0.04 \
	  PICTURE_HIDDEN_LAYERS="M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/common/picture_region.tcl
	convert doc/images/dstt_port_eco.png -colors 64 doc/images/dstt_port_eco.png
