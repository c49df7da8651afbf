# Project checks beyond sign-off

CHECKS := build/checks
CHECK_THREADS ?= 3
CHECK_PYTHON ?= python3
CHECK_OPENROAD ?= openroad
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_PENDING ?= signoff/pending

include tools/checks.mk

CHECK_TARGETS := check-vt check-reset-x check-channels check-flow-port check-flow-top \
                 check-test-controls check-memory-gates scan-shift-port scan-shift-top
.PHONY: checks $(CHECK_TARGETS) check-ir-sum

# Run every check that needs no sign-off report, and list the ones that failed
# A failing check whose target name stands as a row in the pending list is
# reported as pending, and a row under a passing check fails until removed.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "checks: $$target"; \
	  listed=$$(grep -E "^$$target( |$$)" $(CHECK_PENDING) 2> /dev/null); \
	  if $(MAKE) --no-print-directory $$target; then \
	    if [ -n "$$listed" ]; then echo "checks: FAIL  $$target passes but is still pending"; failed="$$failed $$target"; fi; \
	  elif [ -n "$$listed" ]; then \
	    echo "checks: pending  $$listed"; \
	  else \
	    failed="$$failed $$target"; \
	  fi; \
	done; \
	echo "checks: failed:$${failed:- none}"; \
	test -z "$$failed"

# Layout files of a level: folder, design
layout_results = build/pnr/$(1)/results/asap7/$(2)/base
layout_placed = $(wildcard build/pnr/$(1)/final/$(2).def \
  $(addprefix $(call layout_results,$(1),$(2))/,6_final.def 5_route.def 4_cts.def 3_place.def))
latest_placed_def = $(firstword $(call layout_placed,$(1),$(2)))
latest_def = $(firstword $(call layout_placed,$(1),$(2)) $(wildcard $(call layout_results,$(1),$(2))/2_floorplan.def))
def_stage = $(if $(findstring /final/,$(1)),6_final,$(basename $(notdir $(1))))

# Kit and partition views
CHECK_CELL_LEFS := $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS := $(MACROS:%=$(CHECK_KIT)/lef/%.lef)
CHECK_TECH_LEF := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef
CHECK_SLOW_LIBS := $(filter-out %FAKE.lib,$(wildcard \
  $(foreach vt,LVT RVT SLVT,$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*))) $(MACRO_LIBS)

# Partition views: those the top layout was built on, which the top copies beside its
# stages, else the placed partition's own
CHECK_TOP_PARTITION := build/pnr/top/partition
ifneq ($(wildcard $(CHECK_TOP_PARTITION)/dstt_port.lef),)
CHECK_PORT_VIEWS := $(CHECK_TOP_PARTITION)
CHECK_PORT_SLOW_VIEW := $(CHECK_PORT_VIEWS)/dstt_port_SS.lib
CHECK_PORT_FAST_VIEW := $(CHECK_PORT_VIEWS)/dstt_port_FF.lib
else
CHECK_PORT_VIEWS := build/pnr/port/views
CHECK_PORT_SLOW_VIEW := $(CHECK_PORT_VIEWS)/dstt_port_ss.lib
CHECK_PORT_FAST_VIEW := $(CHECK_PORT_VIEWS)/dstt_port_ff.lib
endif
CHECK_PORT_LEFS := $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)
CHECK_TOP_LEFS := $(CHECK_PORT_LEFS) $(CHECK_PORT_VIEWS)/dstt_port.lef
CHECK_FAST_LIBS := $(filter-out %FAKE.lib,$(wildcard \
  $(foreach vt,LVT RVT SLVT,$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_*.lib*))) $(MACRO_LIBS)
CHECK_PORT_LIBS := $(CHECK_SLOW_LIBS)
CHECK_PORT_FAST_LIBS := $(CHECK_FAST_LIBS)
CHECK_TOP_LIBS := $(CHECK_SLOW_LIBS) $(CHECK_PORT_SLOW_VIEW)
CHECK_TOP_FAST_LIBS := $(CHECK_FAST_LIBS) $(CHECK_PORT_FAST_VIEW)

# Vt mix of both levels' netlists and placed layouts
vt_layout = $(if $(call latest_placed_def,$(1),$(2)),--def $(2) $(call latest_placed_def,$(1),$(2)),--no-layout $(2))
CHECK_VT_INPUTS ?= --netlist dstt_port $(PORT_NETLIST) --netlist dstt_top $(TOP_NETLIST) \
  $(call vt_layout,port,dstt_port) $(call vt_layout,top,dstt_top)

check-vt:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_vt.py $(CHECK_VT_INPUTS) 2>&1 | tee $(CHECKS)/vt.log

# Cell models for gate netlists
# The kit has RVT models only, so each is copied under the LVT and SLVT names
# without its primitives, which the RVT file already defines.
CHECK_MODEL_DIR := $(CHECK_KIT)/verilog/stdcell
CHECK_KIT_MODELS := $(addprefix $(CHECK_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECK_VT_MODELS := $(foreach vt,L SL,$(patsubst $(CHECK_MODEL_DIR)/%.v,$(CHECKS)/cells/%_$(vt).v,$(CHECK_KIT_MODELS)))
NETLIST_MODELS = $(CHECK_KIT_MODELS) $(CHECK_VT_MODELS) $(filter tb/macros/%,$(CELL_MODELS))

$(CHECKS)/cells/%_L.v: $(CHECK_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(CHECKS)/cells/%_SL.v: $(CHECK_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

# Four-state reset of the top, on the RTL and on both synthesized netlists
RESET_X_TB := tb/reset_x/dstt_reset_x_tb.sv
RESET_X_CASE ?=
RESET_X_CASE_TOP ?=
RESET_X_TOPS = dstt_reset_x_tb $(RESET_X_CASE_TOP)
RESET_X_NETLISTS ?= $(TOP_NETLIST) $(PORT_NETLIST)

check-reset-x: $(CHECK_VT_MODELS)
	@mkdir -p $(CHECKS)/reset_x
	@status=0; \
	echo "reset-x: dstt_top RTL"; \
	$(call simulate_rtl,$(CHECKS)/reset_x/rtl.log,$(RESET_X_TOPS),$(TOP_RTL) $(CELL_MODELS) \
	  $(RESET_X_TB) $(RESET_X_CASE)) || status=1; \
	grep -q "^reset-x: PASS" $(CHECKS)/reset_x/rtl.log || status=1; \
	echo "reset-x: dstt_top and dstt_port netlists"; \
	if ls $(RESET_X_NETLISTS) > /dev/null; then \
	  $(call simulate_netlist,$(CHECKS)/reset_x/netlist.log,$(RESET_X_TOPS),$(NETLIST_MODELS) \
	    $(RESET_X_NETLISTS) $(RESET_X_TB) $(RESET_X_CASE)) || status=1; \
	  grep -q "^reset-x: PASS" $(CHECKS)/reset_x/netlist.log || status=1; \
	else \
	  echo "reset-x: FAIL  a synthesized netlist is missing"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "reset-x: FAIL"; else echo "reset-x: PASS  RTL and netlists"; fi; \
	exit $$status

# Partition row and channels of the top layout
CHECK_CHANNELS_DEF ?= $(call latest_def,top,dstt_top)
CHECK_CHANNELS_LEFS ?= $(CHECK_CELL_LEFS) $(CHECK_PORT_VIEWS)/dstt_port.lef

check-channels:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_channels.py --def "$(CHECK_CHANNELS_DEF)" \
	  --lef $(CHECK_CHANNELS_LEFS) 2>&1 | tee $(CHECKS)/channels.log

# Clock gates in front of every memory clock pin of the routed partition
CHECK_GATES_DEF ?= $(call latest_placed_def,port,dstt_port)
CHECK_MEMORY_GATE ?= $(shell sed -n 's/^export MEMORY_CLOCK_GATE = //p' flow/dstt_port/config.mk)

check-memory-gates:
	@mkdir -p $(CHECKS)
	@if [ -z "$(CHECK_GATES_DEF)" ]; then echo "gates: FAIL  no placed layout of dstt_port"; exit 1; fi
	CHECK_LEFS="$(CHECK_PORT_LEFS)" CHECK_DEF=$(CHECK_GATES_DEF) CHECK_GATE=$(CHECK_MEMORY_GATE) \
	  CHECK_CLOCK_PINS="clk rclk wclk" $(CHECK_OPENROAD) -no_init -exit scripts/check_memory_gates.tcl \
	  > $(CHECKS)/memory_gates.log 2>&1; \
	status=$$?; \
	grep -E "^gates:|ERROR|^Error" $(CHECKS)/memory_gates.log; \
	exit $$status

# Static IR drop of both levels, from the sign-off reports
CHECK_IR_REPORTS ?= dstt_port=build/signoff/dstt_port/report.json dstt_top=build/signoff/dstt_top/report.json

check-ir-sum:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_ir_sum.py $(CHECK_IR_REPORTS) 2>&1 | tee $(CHECKS)/ir_sum.log

# Layout flow of a level at its latest stage: folder, design, LEFs, slow and fast Liberty, wire RC
# CHECK_FLOW_DEF and CHECK_FLOW_SDC take another layout or constraint file. The
# constraints are the flow's copy before the clock tree and the functional mode from
# it on, as the flow times them.
flow_def = $(or $(CHECK_FLOW_DEF),$(call latest_def,$(1),$(2)))
flow_mode = $(or $(CHECK_FLOW_MODE),$(if $(filter 4_cts 5_route 6_final,$(call def_stage,$(1))),func))
define check_flow
	@mkdir -p $(CHECKS)/flow
	@if [ -z "$(call flow_def,$(1),$(2))" ]; then \
	  echo "flow: FAIL  no layout of $(2) under build/pnr/$(1)"; exit 1; fi
	@$(if $(call flow_mode,$(call flow_def,$(1),$(2))),SIGNOFF_MODE=$(call flow_mode,$(call flow_def,$(1),$(2)))) \
	  FLOW_LEVEL=$(2) FLOW_DEF=$(call flow_def,$(1),$(2)) FLOW_STAGE=$(call def_stage,$(call flow_def,$(1),$(2))) \
	  FLOW_SDC=$(or $(CHECK_FLOW_SDC),constraints/$(2).sdc) FLOW_LEFS="$(3)" FLOW_LIBS="$(4)" FLOW_FAST_LIBS="$(5)" \
	  FLOW_LOGS=build/pnr/$(1)/logs/asap7/$(2)/base \
	  FLOW_DRC=build/pnr/$(1)/reports/asap7/$(2)/base/5_route_drc.rpt \
	  FLOW_SPEF=$(call layout_results,$(1),$(2))/6_final.spef \
	  PLATFORM_DIR=$(CHECK_KIT) FLOW_RC=$(strip $(6)) FLOW_RC_RULES=$(CHECK_KIT)/rcx_patterns.rules FLOW_PENDING=$(CHECK_PENDING) \
	  $(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_flow.tcl \
	  > $(CHECKS)/flow/$(2).log 2>&1; \
	status=$$?; \
	grep -E "^flow:|ERROR|^Error" $(CHECKS)/flow/$(2).log; \
	exit $$status
endef

check-flow-port:
	$(call check_flow,port,dstt_port,$(CHECK_PORT_LEFS),$(CHECK_PORT_LIBS),$(CHECK_PORT_FAST_LIBS),\
	  $(CHECK_KIT)/setRC.tcl)

check-flow-top:
	$(call check_flow,top,dstt_top,$(CHECK_TOP_LEFS),$(CHECK_TOP_LIBS),$(CHECK_TOP_FAST_LIBS),\
	  $(firstword $(wildcard flow/dstt_top/layer_rc.tcl) $(CHECK_KIT)/setRC.tcl))

# Test controls at every scan and clock-gate enable pin of the routed top
# The flow times the top in the functional mode from the tree on, which holds both
# controls at 0, so their routed nets are measured here against the 10 ns bound of
# the constraints' flow mode. Each corner runs in a session of its own, both at once.
CONTROL_DEF ?= $(firstword $(wildcard build/pnr/top/final/dstt_top.def $(call layout_results,top,dstt_top)/6_final.def))
CONTROL_SPEF ?= $(call layout_results,top,dstt_top)/6_final.spef
CONTROL_LIMIT_NS ?= 10
CONTROL_THREADS ?= 2

check-test-controls:
	@mkdir -p $(CHECKS)/test_controls
	@if [ -z "$(CONTROL_DEF)" ]; then echo "controls: FAIL  no routed layout of dstt_top under build/pnr/top"; exit 1; fi
	@status=0; sessions=""; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(CHECK_TOP_LIBS)"; else libs="$(CHECK_TOP_FAST_LIBS)"; fi; \
	  echo "controls: dstt_top at $$corner, log in $(CHECKS)/test_controls/$$corner.log"; \
	  CONTROL_CORNER=$$corner CONTROL_LIBS="$$libs" CONTROL_LEFS="$(CHECK_TOP_LEFS)" CONTROL_DEF=$(CONTROL_DEF) \
	    CONTROL_SPEF=$(CONTROL_SPEF) CONTROL_SDC=$(TOP_SDC) CONTROL_LIMIT_NS=$(CONTROL_LIMIT_NS) \
	    CONTROL_OUT=$(CHECKS)/test_controls/$$corner \
	    $(CHECK_OPENROAD) -no_init -threads $(CONTROL_THREADS) -exit scripts/check_test_controls.tcl \
	    > $(CHECKS)/test_controls/$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in SS FF; do \
	  grep -E "^controls:|ERROR|^Error" $(CHECKS)/test_controls/$$corner.log; \
	  grep -qE "^controls: +[0-9]+ s  PASS" $(CHECKS)/test_controls/$$corner.log || status=1; \
	done; \
	exit $$status

# Scan shift through every chain of a level's stitched netlist: folder, design, LEFs
# The flow writes a netlist at its final stage. Before that the netlist is written
# here from the latest placed stage, since the chains are stitched in placement.
# CHECK_SCAN_NETLIST takes another netlist of the level, and CHECK_SCAN_PORT_NETLIST
# another partition netlist at both levels.
flow_netlist = $(firstword $(wildcard build/pnr/$(1)/final/$(2).v $(call layout_results,$(1),$(2))/6_final.v))
define stitched_netlist
	@mkdir -p $(CHECKS)/scan
	@if [ -n "$(CHECK_SCAN_NETLIST)" ] && [ "$(1)" = "$(SCAN_LEVEL)" ]; then \
	  cp $(CHECK_SCAN_NETLIST) $(CHECKS)/scan/$(2).v; \
	  echo "scan: $(2) from $(CHECK_SCAN_NETLIST)"; \
	elif [ -n "$(CHECK_SCAN_PORT_NETLIST)" ] && [ "$(1)" = "port" ]; then \
	  cp $(CHECK_SCAN_PORT_NETLIST) $(CHECKS)/scan/$(2).v; \
	  echo "scan: $(2) from $(CHECK_SCAN_PORT_NETLIST)"; \
	elif [ -n "$(call flow_netlist,$(1),$(2))" ]; then \
	  cp $(call flow_netlist,$(1),$(2)) $(CHECKS)/scan/$(2).v; \
	  echo "scan: $(2) from $(call flow_netlist,$(1),$(2))"; \
	elif [ -n "$(call latest_placed_def,$(1),$(2))" ]; then \
	  NETLIST_LEFS="$(3)" NETLIST_DEF=$(call latest_placed_def,$(1),$(2)) NETLIST_FILE=$(CHECKS)/scan/$(2).v \
	    $(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl \
	    > $(CHECKS)/scan/$(2).write.log 2>&1 || { echo "scan: FAIL  cannot write the netlist of $(2)"; exit 1; }; \
	  grep "^scan:" $(CHECKS)/scan/$(2).write.log; \
	else \
	  echo "scan: FAIL  no stitched netlist of $(2): build/pnr/$(1) holds no placed layout yet"; exit 1; \
	fi
endef

# Trace the chains, then shift and capture through them: design, netlists, log name
define shift_chains
	$(CHECK_PYTHON) scripts/scan_chains.py --top $(1) --netlist $(2) --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) \
	  --testbench $(CHECKS)/scan/$(1)_tb.sv
	@$(call simulate_netlist,$(CHECKS)/scan/$(1).log,dstt_scan_shift_tb,$(NETLIST_MODELS) $(2) \
	  $(CHECKS)/scan/$(1)_tb.sv)
	@grep -q "^scan: PASS" $(CHECKS)/scan/$(1).log
endef

scan-shift-port: SCAN_LEVEL = port
scan-shift-port: $(CHECK_VT_MODELS)
	$(call stitched_netlist,port,dstt_port,$(CHECK_PORT_LEFS))
	$(call shift_chains,dstt_port,$(CHECKS)/scan/dstt_port.v)

scan-shift-top: SCAN_LEVEL = top
scan-shift-top: $(CHECK_VT_MODELS)
	$(call stitched_netlist,top,dstt_top,$(CHECK_TOP_LEFS))
	$(call stitched_netlist,port,dstt_port,$(CHECK_PORT_LEFS))
	$(call shift_chains,dstt_top,$(CHECKS)/scan/dstt_top.v $(CHECKS)/scan/dstt_port.v)
