# Release 1.2: the partition's functional ECO on release 1.1's routed layout
#
# The RTL, model and bench changes are patches in eco/, applied to a copy under
# build/eco/src. The copy is made again only when the sources or a patch change.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_SRC)/patched.sha256
ECO_COPIED := rtl model tb

.PHONY: eco-sources test-bench-eco

# Copy the locked sources and apply each patch, checking that it applies whole
eco-sources:
	@mkdir -p $(ECO_SRC)
	@sha256sum $$(find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) > $(ECO_STAMP).new
	@if [ -f $(ECO_STAMP) ] && cmp -s $(ECO_STAMP).new $(ECO_STAMP); then \
	  rm $(ECO_STAMP).new; echo "eco: patched sources up to date in $(ECO_SRC)"; \
	else \
	  rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	  done && mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

# RTL of the patched copy, packages first
ECO_COMMON_RTL := $(subst rtl/,$(ECO_SRC)/rtl/,$(COMMON_RTL))
ECO_PORT_RTL := $(subst rtl/,$(ECO_SRC)/rtl/,$(PORT_RTL))
ECO_TOP_RTL := $(subst rtl/,$(ECO_SRC)/rtl/,$(TOP_RTL))
ECO_MODELS := $(subst tb/,$(ECO_SRC)/tb/,$(SIM_MODELS))
ECO_SIM_DIR := $(ECO_DIR)/sim

# Run every run of the patched bench on the patched RTL, each with its seed
test-bench-eco: eco-sources
	@mkdir -p $(ECO_SIM_DIR)
	@printf '%s\n' $(ECO_TOP_RTL) $(ECO_MODELS) $(ECO_SRC)/model/dstt_model_pkg.sv \
	  $(ECO_SRC)/tb/dstt_tb.sv > $(ECO_SIM_DIR)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  echo "simulate: patched bench run $$name, seed $$seed"; \
	  poppy sim -f $(ECO_SIM_DIR)/bench.f --top dstt_tb --threads $(SIM_THREADS) --seed $$seed \
	    +test=$$name +seed=$$seed +period_ns=0.909 > $(ECO_SIM_DIR)/bench_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(ECO_SIM_DIR)/bench_$$name.log)" = "BENCH PASS" ]; then \
	    echo "  pass: $$(grep '^FIGURE' $(ECO_SIM_DIR)/bench_$$name.log | tr '\n' ' ')"; \
	  else \
	    echo "  FAIL: see $(ECO_SIM_DIR)/bench_$$name.log"; grep -m 3 "ERROR\|FAIL" $(ECO_SIM_DIR)/bench_$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Synthesize the patched partition with the unchanged script and settings
ECO_SYNTH := $(ECO_DIR)/synth/port
ECO_NETLIST := $(ECO_SYNTH)/dstt_port.v
.PHONY: synth-eco-port
synth-eco-port: eco-sources
	@mkdir -p $(ECO_SYNTH)
	@sha256sum $(ECO_PORT_RTL) $(PORT_SDC) tools/synth.tcl | sed 's| .*/| |' > $(ECO_SYNTH)/inputs.new
	@if [ -f $(ECO_NETLIST) ] && cmp -s $(ECO_SYNTH)/inputs.new $(ECO_SYNTH)/inputs; then \
	  rm $(ECO_SYNTH)/inputs.new; echo "eco: $(ECO_NETLIST) up to date"; \
	else \
	  rm -f $(ECO_NETLIST) && \
	  SYNTH_FILES="$(ECO_PORT_RTL)" SYNTH_SDC=$(PORT_SDC) SLOW_LIBS="$(SLOW_LIBS)" \
	    MACRO_LIBS="$(MACRO_LIBS)" KIT_LEFS="$(KIT_LEFS)" \
	    gatesyn --run-record $(ECO_SYNTH)/synth.run.json tools/synth.tcl dstt_port $(ECO_SYNTH) 2>&1 | tee $(ECO_SYNTH)/synth.log && \
	  test -s $(ECO_NETLIST) && mv $(ECO_SYNTH)/inputs.new $(ECO_SYNTH)/inputs; \
	fi

# ECO of release 1.1's routed partition, in folders of its own: the base
# build's final folder is never written, since the top rebuilds on any change
# of the partition views there
include flow/dstt_port/eco.mk
ECO_PORT_WORK := $(CURDIR)/$(ECO_DIR)/port
ECO_PORT_RESULTS = $(ECO_PORT_WORK)/results/asap7/dstt_port/base
ECO_PORT_LOGS = $(ECO_PORT_WORK)/logs/asap7/dstt_port/base
ECO_PORT_FLOW = $(subst WORK_HOME=$(PORT_WORK),WORK_HOME=$(ECO_PORT_WORK),$(PORT_FLOW))
ECO_PORT_PATCH = $(ECO_PORT_WORK)/patch.tcl
ECO_PORT_START = $(PORT_RESULTS)/5_route.odb
ECO_LIBS := $(foreach vt,L R SL,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib.gz))

.PHONY: eco-patch-port eco-route-port
eco-patch-port: synth-eco-port
	@mkdir -p $(ECO_PORT_WORK)
	python3 scripts/eco_cones.py --old $(PORT_NETLIST) --new $(ECO_NETLIST) --top dstt_port \
	  --lef $(PNR_LEFS) --lib $(ECO_LIBS) --out $(ECO_PORT_PATCH)

# Run the ECO on the routed database when its start, patch, script or settings change
ECO_PORT_INPUTS = $(ECO_PORT_RESULTS)/eco.inputs
eco-route-port: eco-patch-port
	@mkdir -p $(ECO_PORT_RESULTS)
	@sha256sum $(ECO_PORT_START) $(ECO_PORT_PATCH) flow/dstt_port/eco.tcl flow/dstt_port/eco.mk \
	  | sed 's| .*/| |' > $(ECO_PORT_INPUTS).new
	@if [ -f $(ECO_PORT_RESULTS)/5_route.odb ] && cmp -s $(ECO_PORT_INPUTS).new $(ECO_PORT_INPUTS); then \
	  rm $(ECO_PORT_INPUTS).new; echo "eco: routed ECO up to date"; \
	else \
	  rm -f $(ECO_PORT_RESULTS)/5_route.* $(ECO_PORT_RESULTS)/6_* && \
	  cp $(PORT_RESULTS)/5_route.sdc $(ECO_PORT_RESULTS)/5_route.sdc && \
	  $(ECO_PORT_FLOW) RUN_SCRIPT=$(PNR_ROOT)/flow/dstt_port/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=$(ECO_PORT_START) ECO_SDC=$(PORT_RESULTS)/5_route.sdc ECO_PATCH=$(ECO_PORT_PATCH) \
	    ECO_OUTPUT=5_route.odb run > /dev/null; \
	  status=$$?; grep -h "^eco:" $(ECO_PORT_LOGS)/5_4_eco.log; \
	  [ $$status -eq 0 ] && [ -f $(ECO_PORT_RESULTS)/5_route.odb ] && mv $(ECO_PORT_INPUTS).new $(ECO_PORT_INPUTS); \
	fi

# Copy a file where its content differs, so that later steps see no new date
eco_copy = cmp -s $(1) $(2) || { cp $(1) $(2) && echo "eco: $(2) written"; }

# Fill and the GDS by the flow's finish on the ECO database, then one timing view
# a corner, each in a session of its own, from extracted wires
ECO_PORT_FINAL = $(ECO_PORT_WORK)/final
.PHONY: eco-final-port
eco-final-port: eco-route-port
	@if [ -f $(ECO_PORT_RESULTS)/6_final.gds ] && [ $(ECO_PORT_RESULTS)/6_final.gds -nt $(ECO_PORT_RESULTS)/5_route.odb ]; then \
	  echo "eco: $(ECO_PORT_RESULTS)/6_final.gds is newer than the ECO, not merged again"; \
	else \
	  $(ECO_PORT_FLOW) -o $(ECO_PORT_RESULTS)/5_route.odb -o $(ECO_PORT_RESULTS)/5_route.sdc finish; \
	fi
	@if [ $(ECO_PORT_WORK)/views_routed/dstt_port_tt.lib -nt $(ECO_PORT_RESULTS)/6_final.odb ]; then \
	  echo "views: ECO views up to date"; \
	else \
	  $(foreach corner,ss:WC ff:BC tt:TC,\
	  TIMING_VIEW=1 $(ECO_PORT_FLOW) CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=6_views_$(firstword $(subst :, ,$(corner))) \
	  VIEW_SOURCE=6_final VIEW_EXTRACTED=1 VIEW_SDC=$(abspath $(PORT_SDC)) VIEW_DIR=$(ECO_PORT_WORK)/views_routed \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) run &&) true; \
	fi
	@mkdir -p $(ECO_PORT_FINAL)
	@$(call eco_copy,$(ECO_PORT_RESULTS)/6_final.def,$(ECO_PORT_FINAL)/dstt_port.def)
	@$(call eco_copy,$(ECO_PORT_RESULTS)/6_final.gds,$(ECO_PORT_FINAL)/dstt_port.gds)
	@$(call eco_copy,$(ECO_PORT_RESULTS)/6_final.v,$(ECO_PORT_FINAL)/dstt_port.v)
	@$(call eco_copy,$(ECO_PORT_WORK)/views_routed/dstt_port.lef,$(ECO_PORT_FINAL)/dstt_port.lef)
	@$(foreach corner,SS FF TT,$(call eco_copy,$(ECO_PORT_WORK)/views_routed/dstt_port_$(shell echo $(corner) | tr A-Z a-z).lib,\
	  $(ECO_PORT_FINAL)/dstt_port_$(corner).lib) &&) true
	@grep -h "^views:" $(ECO_PORT_LOGS)/6_views_*.log

# Prove the ECO partition's routed netlist against the patched RTL, with the
# patched synthesis as hints
ECO_PORT_EQ = $(ECO_DIR)/port/eq
ECO_PORT_JOB = $(call equivalence_job,eco/port,dstt_port,$(ROUTED_LIBS) $(MACRO_LIBS),clk,$(SCAN_HELD),\
  eco/port/eq/dstt_port.v,eco/synth/port/stages)
.PHONY: prove-eco-port
$(ECO_PORT_EQ):
	mkdir -p $@

prove-eco-port: eco-final-port | $(ECO_PORT_EQ)
	@echo "equivalence: reference of the patched dstt_port without scan_out"
	gatesyn ref --threads $(THREADS) --top dstt_port --remove-port scan_out \
	  $(call lib_flags,$(ROUTED_LIBS) $(MACRO_LIBS)) -o $(ECO_PORT_EQ)/dstt_port.ref.v \
	  --findings $(ECO_PORT_EQ)/findings.txt $(ECO_PORT_RTL)
	$(call cut_scan_outputs,$(ECO_PORT_FINAL)/dstt_port.v,$(ECO_PORT_EQ)/dstt_port.v)
	$(file > $(ECO_PORT_EQ)/job.yaml,$(ECO_PORT_JOB))
	@echo "equivalence: ECO dstt_port netlist against the patched RTL"
	cd $(realpath build) && eqcheck --config eco/port/eq/job.yaml 2>&1 | tee eco/port/eq/run.log

# The top is not built again: a merge-only step streams release 1.1's routed top
# DEF with the ECO partition's GDS in all six places, in a folder laid out as
# the base one so that the layer file finds its LEFs from the DEF
ECO_TOP_WORK := $(CURDIR)/$(ECO_DIR)/top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/dstt_top/base
ECO_TOP_PARTITION = $(ECO_TOP_WORK)/partition
ECO_TOP_FINAL = $(ECO_TOP_WORK)/final
ECO_TOP_FLOW = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO_TOP_WORK),$(subst PORT_VIEWS=$(TOP_PARTITION),PORT_VIEWS=$(ECO_TOP_PARTITION),$(subst PORT_FINAL=$(PORT_FINAL),PORT_FINAL=$(ECO_PORT_FINAL),$(TOP_FLOW))))
.PHONY: eco-merge-top
eco-merge-top: eco-final-port
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_PARTITION) $(ECO_TOP_FINAL) $(ECO_TOP_WORK)/logs/asap7/dstt_top/base
	@$(foreach view,dstt_port.lef dstt_port_SS.lib dstt_port_FF.lib dstt_port_TT.lib,\
	  $(call eco_copy,$(ECO_PORT_FINAL)/$(view),$(ECO_TOP_PARTITION)/$(view)) &&) true
	@$(call eco_copy,$(TOP_RESULTS)/6_final.def,$(ECO_TOP_RESULTS)/6_final.def)
	@sha256sum $(ECO_TOP_RESULTS)/6_final.def $(ECO_PORT_FINAL)/dstt_port.gds | sed 's| .*/| |' > $(ECO_TOP_RESULTS)/merge.inputs.new
	@if [ -f $(ECO_TOP_RESULTS)/6_final.gds ] && cmp -s $(ECO_TOP_RESULTS)/merge.inputs.new $(ECO_TOP_RESULTS)/merge.inputs; then \
	  rm $(ECO_TOP_RESULTS)/merge.inputs.new; echo "eco: merged top GDS up to date"; \
	else \
	  rm -f $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_1_merged.gds && $(ECO_TOP_FLOW) do-gds && \
	  mv $(ECO_TOP_RESULTS)/merge.inputs.new $(ECO_TOP_RESULTS)/merge.inputs; \
	fi
	@$(call eco_copy,$(ECO_TOP_RESULTS)/6_final.def,$(ECO_TOP_FINAL)/dstt_top.def)
	@$(call eco_copy,$(ECO_TOP_RESULTS)/6_final.gds,$(ECO_TOP_FINAL)/dstt_top.gds)
	@$(call eco_copy,$(TOP_FINAL)/dstt_top.v,$(ECO_TOP_FINAL)/dstt_top.v)
	@$(foreach file,6_final.odb 6_final.sdc 6_final.v 6_final.spef,\
	  $(call eco_copy,$(TOP_RESULTS)/$(file),$(ECO_TOP_RESULTS)/$(file)) &&) true
