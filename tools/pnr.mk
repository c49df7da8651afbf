# Layout targets

LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 8
PNR_BUILD ?= $(CURDIR)/build/pnr
PNR_ROOT := $(CURDIR)
PNR_LEF := $(FLOW_HOME)/platforms/asap7/lef
PNR_LEFS := $(PNR_LEF)/asap7_tech_1x_201209.lef $(PNR_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PNR_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PNR_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PNR_LEF)/fakeram_256x128.lef $(PNR_LEF)/fakeram_256x64.lef $(PNR_LEF)/fakeregfile_64x64.lef

# The stock flow on the router and placer, one stage folder a level
# Timing repair after placement closes every end that can meet, since the
# flow's constraints time the top's scan outputs in one core period, which no
# placement meets.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) PROJECT_ROOT=$(PNR_ROOT) \
  POST_DETAIL_PLACE_TCL=$(PNR_ROOT)/tools/hooks/place_repair.tcl

# Port partition
PORT_NETLIST ?= build/synth/port/dstt_port.v
PORT_SDC ?= constraints/dstt_port.sdc
PORT_WORK = $(PNR_BUILD)/port
PORT_RESULTS = $(PORT_WORK)/results/asap7/dstt_port/base
PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(PNR_ROOT)/flow/dstt_port/config.mk WORK_HOME=$(PORT_WORK) \
  PORT_NETLIST=$(abspath $(PORT_NETLIST)) SDC_FILE=$(abspath $(PORT_SDC)) \
  CONSTRAINTS_SDC=$(abspath $(PORT_SDC)) CTS_ARGS="$(PORT_CTS_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(PNR_ROOT)/tools/hooks/grt_repair.tcl \
  POST_DETAIL_ROUTE_TCL=$(PNR_ROOT)/tools/hooks/route_repair.tcl \
  -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

# The router's tree builder: LVT buffers, 60 ps at the register clock pins
# and a bound on skew, since it otherwise spends skew on timing
PORT_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_slew 60 -max_skew 25
# The top's leaf clusters are wider, and the band's registers saw 62 ps at TT with the
# partition's settings, so the top also bounds the slew at the register pins
TOP_CTS_ARGS = $(PORT_CTS_ARGS) -max_sink_slew 55

.PHONY: floorplan-port place-port port-inputs check-floorplan-port picture-port views-port report-port

floorplan: floorplan-port
place: place-port

# Copy the inputs, and drop every stage built from older ones
port-inputs:
	@mkdir -p $(PORT_RESULTS)
	@cmp -s $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v || \
	  { cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v && $(call pnr_restart,$(PORT_RESULTS)); }
	@cmp -s $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc || \
	  { cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc && $(call pnr_restart,$(PORT_RESULTS)); }

floorplan-port: port-inputs
	$(PORT_FLOW) floorplan
	$(call pnr_def,$(PORT_RESULTS),2_floorplan)

place-port: floorplan-port
	$(PORT_FLOW) place
	$(call pnr_def,$(PORT_RESULTS),3_place)

# Write the placed partition's LEF and one timing view a corner, each corner
# in a session of its own so no view takes another corner's delays. The top
# and its sign-off read them from final/ until the routed partition's views
# take their place there.
PORT_VIEWS = $(PORT_WORK)/views
views-port:
	$(foreach corner,ss:WC ff:BC tt:TC,\
	  TIMING_VIEW=1 $(PORT_FLOW) CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) \
	  VIEW_SOURCE=3_place VIEW_SDC=$(abspath $(PORT_SDC)) VIEW_DIR=$(PORT_VIEWS) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) run &&) true
	@mkdir -p $(PORT_WORK)/final
	@if [ -f $(PORT_WORK)/final/dstt_port.gds ]; then \
	  echo "views: final/ holds the routed partition's views, placed ones left in $(PORT_VIEWS)"; \
	else \
	  cp $(PORT_VIEWS)/dstt_port.lef $(PORT_WORK)/final/dstt_port.lef && \
	  $(foreach corner,SS FF TT,cp $(PORT_VIEWS)/dstt_port_$(shell echo $(corner) | tr A-Z a-z).lib \
	    $(PORT_WORK)/final/dstt_port_$(corner).lib &&) true; \
	fi

# Report placed timing at the slow corner and a trial global route
report-port:
	SIGNOFF_MODE=func $(PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing REPORT_ODB=3_place.odb REPORT_SDC=$(abspath $(PORT_SDC)) run > /dev/null
	$(PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc run > /dev/null
	@grep -h "^wns\|^tns\|^worst slack\|GRT-9010\|GRT-9011" $(PORT_WORK)/logs/asap7/dstt_port/base/3_place_*.log

check-floorplan-port:
	CHECK_LEVEL=port CHECK_DEF=$(PORT_RESULTS)/3_place.def CHECK_CONFIG=flow/dstt_port/config.mk \
	  CHECK_LEFS="$(PNR_LEFS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Draw the routed partition once it exists, else the placed one
picture-port:
	$(call pnr_picture,$(firstword $(wildcard $(PORT_WORK)/final/dstt_port.def) $(PORT_RESULTS)/3_place.def),\
	  doc/images/dstt_port.png,50%)

# Finish a level once after routing: results folder, flow
# The flow merges the GDS again at every call, with a new date inside, so a level that
# has been signed off would no longer match its report. Finish only a newer route.
pnr_finish = if [ -f $(1)/6_final.gds ] && [ $(1)/6_final.gds -nt $(1)/5_route.odb ]; then \
  echo "layout: $(1)/6_final.gds is newer than the route, not merged again"; \
  else $(2) finish; fi

# Remove a level's stage results, so the flow starts again from its inputs
pnr_restart = rm -f $(1)/1_synth.* $(1)/[2-6]_*.odb $(1)/[2-6]_*.sdc $(1)/[2-6]_*.def \
  $(1)/6_final.* $(1)/route.guide && echo "layout: inputs changed, stages in $(1) removed"

# Write a stage's database as DEF beside it, for pictures and checks
pnr_def = cd $(1) && { [ $(2).def -nt $(2).odb ] || ODB_FILE=$(1)/$(2).odb DEF_FILE=$(1)/$(2).def \
  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) $(PNR_ROOT)/flow/common/write_def.tcl; }

# Draw a DEF from a list of LEFs at 0.2 um a pixel, fine enough to show the
# cells, then shrink the picture to a share of that
pnr_picture_with = mkdir -p $(dir $(3)) && PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_FILE=$(abspath $(3)) \
  PICTURE_RESOLUTION=0.2 PICTURE_HIDDEN_LAYERS="" QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -exit $(PNR_ROOT)/flow/common/picture.tcl && \
  convert $(3) -resize $(4) -colors 32 $(3)
pnr_picture = $(call pnr_picture_with,$(PNR_LEFS),$(1),$(2),$(3))

# Top level, with the placed partition's abstract
TOP_NETLIST ?= build/synth/top/dstt_top.v
TOP_SDC ?= constraints/dstt_top.sdc
TOP_WORK = $(PNR_BUILD)/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dstt_top/base
TOP_PARTITION = $(TOP_WORK)/partition
# Estimates from the extraction rules; empty for the layer values alone
TOP_ESTIMATE_RULES ?= $(PNR_ROOT)/tools/hooks/estimate_rules.tcl
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PNR_ROOT)/flow/dstt_top/config.mk WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) PORT_VIEWS=$(TOP_PARTITION) \
  PORT_FINAL=$(PORT_FINAL) CONSTRAINTS_SDC=$(abspath $(TOP_SDC)) CTS_ARGS="$(TOP_CTS_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(PNR_ROOT)/tools/hooks/grt_repair.tcl \
  POST_DETAIL_ROUTE_TCL=$(PNR_ROOT)/tools/hooks/route_repair.tcl \
  TEST_CONTROL_REPAIR_TCL=$(PNR_ROOT)/tools/hooks/test_control_buffers.tcl \
  ESTIMATE_RULES_TCL=$(TOP_ESTIMATE_RULES) \
  ROUTED_DESIGN_ARGS="-case_ports -slew_margin 10" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LEFS = $(PNR_LEFS) $(TOP_PARTITION)/dstt_port.lef

.PHONY: floorplan-top place-top top-inputs check-floorplan-top picture-top report-top

floorplan: floorplan-top
place: place-top

# Copy the inputs and the partition's abstract and views, and drop every stage
# built from older ones
top-inputs:
	@test -f $(PORT_FINAL)/dstt_port.lef || $(MAKE) --no-print-directory views-port
	@mkdir -p $(TOP_RESULTS) $(TOP_PARTITION)
	@cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || \
	  { cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && $(call pnr_restart,$(TOP_RESULTS)); }
	@cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc || \
	  { cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(call pnr_restart,$(TOP_RESULTS)); }
	@for view in dstt_port.lef dstt_port_SS.lib dstt_port_FF.lib dstt_port_TT.lib; do \
	  cmp -s $(PORT_FINAL)/$$view $(TOP_PARTITION)/$$view || \
	  { cp $(PORT_FINAL)/$$view $(TOP_PARTITION)/$$view && $(call pnr_restart,$(TOP_RESULTS)); } || exit 1; \
	done

floorplan-top: top-inputs
	$(TOP_FLOW) floorplan
	$(call pnr_def,$(TOP_RESULTS),2_floorplan)

place-top: floorplan-top
	$(TOP_FLOW) place
	$(call pnr_def,$(TOP_RESULTS),3_place)

report-top:
	SIGNOFF_MODE=func $(TOP_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing REPORT_ODB=3_place.odb REPORT_SDC=$(abspath $(TOP_SDC)) run > /dev/null
	$(TOP_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc run > /dev/null
	@grep -h "^wns\|^tns\|^worst slack\|GRT-9010\|GRT-9011" $(TOP_WORK)/logs/asap7/dstt_top/base/3_place_*.log

check-floorplan-top:
	CHECK_LEVEL=top CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_CONFIG=flow/dstt_top/config.mk \
	  CHECK_LEFS="$(TOP_LEFS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Draw the routed top once it exists, else the placed one
picture-top:
	$(call pnr_picture_with,$(TOP_LEFS),$(firstword $(wildcard $(TOP_WORK)/final/dstt_top.def) \
	  $(TOP_RESULTS)/3_place.def),doc/images/dstt_top.png,25%)

# Partition clock tree, routing and hand-off views
.PHONY: cts-port grt-port route-port final-port
cts: cts-port
route: route-port

cts-port: place-port
	$(PORT_FLOW) cts
	$(call pnr_def,$(PORT_RESULTS),4_cts)

grt-port: cts-port
	$(PORT_FLOW) grt
	$(call pnr_def,$(PORT_RESULTS),5_1_grt)

route-port: grt-port
	$(PORT_FLOW) route
	$(call pnr_def,$(PORT_RESULTS),5_route)

# Fill, the merged GDS, and the hand-off views from the routed partition
# Each corner's view is written in a session of its own from extracted wires.
PORT_FINAL = $(PORT_WORK)/final
final-port: route-port
	$(call pnr_finish,$(PORT_RESULTS),$(PORT_FLOW))
	@if [ $(PORT_WORK)/views_routed/dstt_port_tt.lib -nt $(PORT_RESULTS)/6_final.odb ]; then \
	  echo "views: routed views up to date"; \
	else \
	  $(foreach corner,ss:WC ff:BC tt:TC,\
	  TIMING_VIEW=1 $(PORT_FLOW) CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=6_views_$(firstword $(subst :, ,$(corner))) \
	  VIEW_SOURCE=6_final VIEW_EXTRACTED=1 VIEW_SDC=$(abspath $(PORT_SDC)) VIEW_DIR=$(PORT_WORK)/views_routed \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) run &&) true; \
	fi
	@mkdir -p $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.def $(PORT_FINAL)/dstt_port.def
	cp $(PORT_RESULTS)/6_final.gds $(PORT_FINAL)/dstt_port.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT_FINAL)/dstt_port.v
	cp $(PORT_WORK)/views_routed/dstt_port.lef $(PORT_FINAL)/dstt_port.lef
	$(foreach corner,SS FF TT,cp $(PORT_WORK)/views_routed/dstt_port_$(shell echo $(corner) | tr A-Z a-z).lib \
	  $(PORT_FINAL)/dstt_port_$(corner).lib &&) true
	@grep -h "^views:" $(PORT_WORK)/logs/asap7/dstt_port/base/6_views_*.log

# Report timing at both corners in the functional mode after global routing
# and, with extracted wires, on the final partition
.PHONY: report-route-port
report-route-port:
	SIGNOFF_MODE=func $(PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_timing REPORT_ODB=5_1_grt.odb REPORT_PARASITICS=global_routing \
	  REPORT_SDC=$(abspath $(PORT_SDC)) run > /dev/null
	SIGNOFF_MODE=func $(PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing REPORT_ODB=6_final.odb REPORT_PARASITICS=extracted \
	  REPORT_SDC=$(abspath $(PORT_SDC)) run > /dev/null
	SIGNOFF_MODE=func $(PORT_FLOW) CORNERS= CORNER=TC RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing_tt REPORT_ODB=6_final.odb REPORT_PARASITICS=extracted \
	  REPORT_SDC=$(abspath $(PORT_SDC)) run > /dev/null
	@grep -h "^report:\|^worst slack\|^tns\|^heap:" $(PORT_WORK)/logs/asap7/dstt_port/base/5_1_grt_timing.log \
	  $(PORT_WORK)/logs/asap7/dstt_port/base/6_final_timing.log $(PORT_WORK)/logs/asap7/dstt_port/base/6_final_timing_tt.log

# Count the routed partition's hold cells by the stage that put them in and by the
# kind of end of their worst hold path, in the mode that the repairs time
PORT_HOLD_LISTS = $(PORT_WORK)/reports/asap7/dstt_port/base
.PHONY: report-hold-port
report-hold-port:
	$(foreach stage,4_cts 5_1_grt,$(PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_hold_cells.tcl \
	  RUN_LOG_NAME_STEM=hold_list_$(stage) REPORT_ODB=$(stage).odb REPORT_SDC=$(abspath $(PORT_SDC)) HOLD_LIST=$(PORT_HOLD_LISTS)/hold_$(stage).txt \
	  run > /dev/null &&) true
	$(PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_hold_cells.tcl RUN_LOG_NAME_STEM=6_final_hold \
	  REPORT_ODB=6_final.odb REPORT_SDC=$(abspath $(PORT_SDC)) HOLD_LAST_STAGE=route \
	  HOLD_STAGE_LISTS="cts $(PORT_HOLD_LISTS)/hold_4_cts.txt grt $(PORT_HOLD_LISTS)/hold_5_1_grt.txt" run > /dev/null
	@grep -h "^hold:" $(PORT_WORK)/logs/asap7/dstt_port/base/6_final_hold.log

# The same for the routed top, in the functional mode that its flow times from the tree on
TOP_HOLD_LISTS = $(TOP_WORK)/reports/asap7/dstt_top/base
.PHONY: report-hold-top
report-hold-top:
	$(foreach stage,4_cts 5_1_grt,$(TOP_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_hold_cells.tcl \
	  RUN_LOG_NAME_STEM=hold_list_$(stage) REPORT_ODB=$(stage).odb REPORT_SDC=$(abspath $(TOP_SDC)) HOLD_LIST=$(TOP_HOLD_LISTS)/hold_$(stage).txt \
	  run > /dev/null &&) true
	SIGNOFF_MODE=func $(TOP_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_hold_cells.tcl RUN_LOG_NAME_STEM=6_final_hold \
	  REPORT_ODB=6_final.odb REPORT_SDC=$(abspath $(TOP_SDC)) HOLD_LAST_STAGE=route \
	  HOLD_STAGE_LISTS="cts $(TOP_HOLD_LISTS)/hold_4_cts.txt grt $(TOP_HOLD_LISTS)/hold_5_1_grt.txt" run > /dev/null
	@grep -h "^hold:" $(TOP_WORK)/logs/asap7/dstt_top/base/6_final_hold.log

# Top level clock tree, routing and hand-off
.PHONY: cts-top grt-top route-top final-top report-route-top final
cts: cts-top
route: route-top
final: final-port final-top

# The top is built on the routed partition's abstract and views
cts-top: final-port place-top
	$(TOP_FLOW) cts
	$(call pnr_def,$(TOP_RESULTS),4_cts)

grt-top: cts-top
	$(TOP_FLOW) grt
	$(call pnr_def,$(TOP_RESULTS),5_1_grt)

# Budget views of the partition, by which the routed repair holds the top to the
# partition's budgets, with the offsets of the top's layout settings
TOP_BUDGET = $(TOP_WORK)/budget
TOP_SETTINGS = flow/dstt_top/config.mk
top_setting = $(shell sed -n 's/^\(export \)\?$(1) *[:?]\?= *//p' $(TOP_SETTINGS))
TOP_BUDGET_OFFSETS_SS = $(call top_setting,TOP_BUDGET_OFFSETS_SS)
TOP_BUDGET_OFFSETS_FF = $(call top_setting,TOP_BUDGET_OFFSETS_FF)

# Route again where a budget view changed
route-top: grt-top
	@mkdir -p $(TOP_BUDGET)
	@$(foreach corner,SS FF,python3 scripts/budget_view.py --view $(TOP_PARTITION)/dstt_port_$(corner).lib \
	  --constraints $(PORT_SDC) --top-constraints $(TOP_SDC) --offsets "$(TOP_BUDGET_OFFSETS_$(corner))" \
	  --out $(TOP_BUDGET)/dstt_port_$(corner).new && \
	  { cmp -s $(TOP_BUDGET)/dstt_port_$(corner).new $(TOP_BUDGET)/dstt_port_$(corner).lib || \
	    { mv $(TOP_BUDGET)/dstt_port_$(corner).new $(TOP_BUDGET)/dstt_port_$(corner).lib && \
	      rm -f $(TOP_RESULTS)/5_2_route.* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/6_* && \
	      echo "layout: budget view $(corner) changed, routing stages removed"; }; } &&) true
	$(TOP_FLOW) PORT_TIMING_VIEWS=$(TOP_BUDGET) route
	@$(top_eco)
	$(call pnr_def,$(TOP_RESULTS),5_route)

# Budget ECO on the routed top (flow/common/budget_eco.tcl), on the budget views:
# the router's filled database stays as 5_3_fillcell, the ECO writes 5_4_eco, and
# the flow's finish reads that as 5_route. It runs again when the routed database,
# the ECO script or the top's layout settings change in content.
TOP_ECO_INPUTS = $(TOP_RESULTS)/5_4_eco.inputs
TOP_ECO_LOG = $(TOP_WORK)/logs/asap7/dstt_top/base/5_4_eco.log
top_eco = cd $(TOP_RESULTS) && sha256sum 5_3_fillcell.odb $(PNR_ROOT)/flow/common/budget_eco.tcl \
    $(PNR_ROOT)/$(TOP_SETTINGS) | sed 's| .*/| |' > $(TOP_ECO_INPUTS).new && \
  if [ -f 5_4_eco.odb ] && cmp -s $(TOP_ECO_INPUTS).new $(TOP_ECO_INPUTS); then \
    rm $(TOP_ECO_INPUTS).new; echo "layout: budget ECO up to date"; \
  else \
    rm -f 5_4_eco.odb && cd $(PNR_ROOT) && \
    SIGNOFF_MODE=func $(TOP_FLOW) PORT_TIMING_VIEWS=$(TOP_BUDGET) RUN_SCRIPT=$(PNR_ROOT)/flow/common/budget_eco.tcl \
      RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco.odb \
      REPORT_SDC=$(TOP_RESULTS)/5_route.sdc run > /dev/null && \
    grep -h "^eco:" $(TOP_ECO_LOG) && cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb && \
    mv $(TOP_ECO_INPUTS).new $(TOP_ECO_INPUTS); \
  fi

# Time each partition pin of the routed top on the budget views at SS and FF, as
# the routed repair does, and set the router's shares against those of flat timing
# (make flat-timing)
.PHONY: budget-shares-top
budget-shares-top:
	SIGNOFF_MODE=func $(TOP_FLOW) PORT_TIMING_VIEWS=$(TOP_BUDGET) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_budget_pins.tcl \
	  RUN_LOG_NAME_STEM=6_budget_pins REPORT_ODB=6_final.odb REPORT_SDC=$(TOP_RESULTS)/6_final.sdc \
	  BUDGET_PARTITION=dstt_port BUDGET_PINS_OUT=$(TOP_BUDGET)/pins run > /dev/null
	python3 scripts/budget_shares.py --constraints $(PORT_SDC) --summary $(FLAT)/summary.txt \
	  "SS=$(TOP_BUDGET)/pins.slow=$(TOP_BUDGET_OFFSETS_SS)" "FF=$(TOP_BUDGET)/pins.fast=$(TOP_BUDGET_OFFSETS_FF)"

# Fill and the GDS, with the one partition GDS merged into all six places
TOP_FINAL = $(TOP_WORK)/final
final-top: route-top
	$(call pnr_finish,$(TOP_RESULTS),$(TOP_FLOW))
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dstt_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/dstt_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dstt_top.v

report-route-top:
	SIGNOFF_MODE=func $(TOP_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_timing REPORT_ODB=5_1_grt.odb REPORT_PARASITICS=global_routing \
	  REPORT_SDC=$(abspath $(TOP_SDC)) run > /dev/null
	SIGNOFF_MODE=func $(TOP_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing REPORT_ODB=6_final.odb REPORT_PARASITICS=extracted \
	  REPORT_SDC=$(abspath $(TOP_SDC)) run > /dev/null
	SIGNOFF_MODE=func $(TOP_FLOW) CORNERS= CORNER=TC ADDITIONAL_LIBS=$(TOP_PARTITION)/dstt_port_TT.lib \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=6_final_timing_tt \
	  REPORT_ODB=6_final.odb REPORT_PARASITICS=extracted REPORT_SDC=$(abspath $(TOP_SDC)) run > /dev/null
	@grep -h "^report:\|^worst slack\|^tns" $(TOP_WORK)/logs/asap7/dstt_top/base/5_1_grt_timing.log \
	  $(TOP_WORK)/logs/asap7/dstt_top/base/6_final_timing.log $(TOP_WORK)/logs/asap7/dstt_top/base/6_final_timing_tt.log

# Time the routed top at SS and at FF on its global routes and on extracted wires,
# and compare the clock arrivals and the ends under the hold margin
TOP_CORRELATION = $(TOP_WORK)/correlation
.PHONY: correlate-top
correlate-top:
	@mkdir -p $(TOP_CORRELATION)
	$(foreach corner,ss:WC:SS ff:BC:FF,SIGNOFF_MODE=func $(TOP_FLOW) CORNERS= \
	  CORNER=$(word 2,$(subst :, ,$(corner))) ADDITIONAL_LIBS=$(TOP_PARTITION)/dstt_port_$(lastword $(subst :, ,$(corner))).lib \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_correlation.tcl RUN_LOG_NAME_STEM=6_correlation_$(firstword $(subst :, ,$(corner))) \
	  REPORT_ODB=6_final.odb REPORT_SDC=$(abspath $(TOP_SDC)) \
	  CORRELATION_OUT=$(TOP_CORRELATION)/$(firstword $(subst :, ,$(corner))) run > /dev/null &&) true
	python3 scripts/estimate_correlation.py --partition dstt_port --tolerance 0.03 \
	  --hold-margin $(call top_setting,HOLD_SLACK_MARGIN) SS=$(TOP_CORRELATION)/ss FF=$(TOP_CORRELATION)/ff

# Hand-off views of the routed top and hand-off constraints of both levels
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_ORIGIN ?= written from the routed database
TOP_VIEWS = $(HANDOFF_WORK)/views_top
HANDOFF_SDC_DIR = $(HANDOFF_WORK)/sdc
HANDOFF_RUN = NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_WORK)/logs
TOP_PARTITION_LIBS = $(foreach corner,SS TT FF,$(TOP_PARTITION)/dstt_port_$(corner).lib)

# Write the top's abstract and one timing view a corner, each corner in a
# session of its own with the partition's view of that corner, from the
# constraints without driving cells
top_view_corner = $(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))
top_view_partition = $(TOP_PARTITION)/dstt_port_$(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF)).lib
$(TOP_VIEWS)/dstt_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_SDC) flow/common/write_views.tcl $(TOP_PARTITION_LIBS)
	@echo "views: dstt_top at $*, log in $(HANDOFF_WORK)/logs/views_top_$*.log"
	@rm -f $@ $(if $(filter ss,$*),$(TOP_VIEWS)/dstt_top.lef)
	@TIMING_VIEW=1 $(TOP_FLOW) $(HANDOFF_RUN) CORNERS= CORNER=$(call top_view_corner,$*) \
	  ADDITIONAL_LIBS=$(call top_view_partition,$*) RUN_SCRIPT=$(PNR_ROOT)/flow/common/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_top_$* VIEW_SOURCE=6_final VIEW_EXTRACTED=1 VIEW_SDC=$(abspath $(TOP_SDC)) \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$* run > /dev/null
	@grep -h "^views:" $(HANDOFF_WORK)/logs/views_top_$*.log
	@test -s $@

$(TOP_VIEWS)/dstt_top.lef: $(TOP_VIEWS)/dstt_top_ss.lib
	@test -f $@

# Write each level's constraints in a mode as applied to its routed database,
# with the slow and fast corners loaded, so that the budgets' reference pin
# lies near the mean arrival at both
$(HANDOFF_SDC_DIR)/dstt_port_%.sdc: $(PORT_RESULTS)/6_final.odb $(PORT_SDC) flow/common/write_handoff_sdc.tcl
	@echo "constraints: dstt_port in mode $*, log in $(HANDOFF_WORK)/logs/sdc_port_$*.log"
	@rm -f $@
	@$(PORT_FLOW) $(HANDOFF_RUN) RUN_SCRIPT=$(PNR_ROOT)/flow/common/write_handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_port_$* HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $(PORT_SDC)) \
	  HANDOFF_SDC_OUT=$@ HANDOFF_ORIGIN="$(HANDOFF_ORIGIN)" run > /dev/null
	@test -s $@

$(HANDOFF_SDC_DIR)/dstt_top_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_SDC) flow/common/write_handoff_sdc.tcl $(TOP_PARTITION_LIBS)
	@echo "constraints: dstt_top in mode $*, log in $(HANDOFF_WORK)/logs/sdc_top_$*.log"
	@rm -f $@
	@$(TOP_FLOW) $(HANDOFF_RUN) RUN_SCRIPT=$(PNR_ROOT)/flow/common/write_handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_top_$* HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $(TOP_SDC)) \
	  HANDOFF_SDC_OUT=$@ HANDOFF_ORIGIN="$(HANDOFF_ORIGIN)" run > /dev/null
	@test -s $@
