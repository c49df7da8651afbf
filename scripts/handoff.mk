# Hand-off views of both levels

HANDOFF := $(CURDIR)/build/handoff
HANDOFF_PORT := $(HANDOFF)/dstt_port
HANDOFF_TOP := $(HANDOFF)/dstt_top
HANDOFF_FLAT := $(HANDOFF)/flat
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_UNSIGNED ?= 0
HANDOFF_REBUILD ?= 0
HANDOFF_REPORTS := build/signoff/dstt_port/report.json build/signoff/dstt_top/report.json
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)
HANDOFF_DIRTY = $(shell git status --porcelain --untracked-files=no | head -n 1)
HANDOFF_ORIGIN = written by make handoff from the routed database at commit $(HANDOFF_COMMIT) $(if $(HANDOFF_DIRTY),(tree with uncommitted changes),(clean tree))
handoff_lower = $(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff))

.PHONY: handoff-layouts handoff-files

# Build the hand-off in two passes, so that the copies see the layouts as built
# The manifest goes before the first copy, so that a run that stops there
# leaves no manifest over files it does not describe.
handoff:
	@$(MAKE) --no-print-directory handoff-layouts
	@rm -f $(HANDOFF)/MANIFEST.txt
	@$(MAKE) --no-print-directory handoff-files
	@find $(HANDOFF) -type f ! -name MANIFEST.txt | LC_ALL=C sort | comm -23 - $(HANDOFF_WORK)/files.txt | xargs -r rm -v
	HANDOFF_UNSIGNED=$(HANDOFF_UNSIGNED) python3 scripts/handoff_manifest.py --root $(CURDIR) --out $(HANDOFF) \
	  --files $(HANDOFF_WORK)/files.txt --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  --flat-verdict $(HANDOFF_WORK)/flat_verdict.txt

# A level counts as current where its route was finished and its flow inputs
# are the present netlist and constraints: results folder, netlist, constraints
handoff_current = test -f $(1)/6_final.odb -a -f $(1)/6_final.v -a -f $(1)/6_final.spef \
  -a $(1)/6_final.gds -nt $(1)/5_route.odb && cmp -s $(2) $(1)/1_2_yosys.v && cmp -s $(3) $(1)/1_2_yosys.sdc
port_current = $(call handoff_current,$(PORT_RESULTS),$(PORT_NETLIST),$(PORT_SDC)) \
  && test $(PORT_WORK)/views_routed/dstt_port_tt.lib -nt $(PORT_RESULTS)/6_final.odb \
  && cmp -s $(PORT_RESULTS)/6_final.gds $(PORT_FINAL)/dstt_port.gds && cmp -s $(PORT_RESULTS)/6_final.v $(PORT_FINAL)/dstt_port.v
top_current = $(call handoff_current,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC)) \
  && for view in dstt_port.lef dstt_port_SS.lib dstt_port_TT.lib dstt_port_FF.lib; do \
       cmp -s $(PORT_FINAL)/$$view $(TOP_PARTITION)/$$view || exit 1; done \
  && cmp -s $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/dstt_top.gds && cmp -s $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dstt_top.v
flat_current = test -f $(FLAT)/summary.txt && for run in $(FLAT_RUNS); do \
  for input in $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef; do \
    test $(FLAT)/$$run/summary.tsv -nt $$input || exit 1; done; done

# Build a level, or run flat timing, only where none stands
# A checkout dates every script anew, after which the flow takes each stage for
# out of date and would route both levels again. A level that is routed but not
# current stops the hand-off instead, unless HANDOFF_REBUILD=1 lets the flow
# build it again; so do flat timing results older than either level.
# The flat timing summary fails on shares outside the partition's budgets,
# which sign-off lists as pending, so its verdict is carried into the manifest.
handoff_build = if ( $(1) ); then echo "handoff: $(2) is current, not built again"; \
  elif [ -e $(3) ] && [ "$(HANDOFF_REBUILD)" != 1 ]; then \
    echo "handoff: $(2) is not current (unfinished, or its netlist, constraints or partition views have changed since); make $(4) first, or set HANDOFF_REBUILD=1"; \
    exit 1; \
  else $(5); fi
handoff-layouts:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_build,$(port_current),the routed dstt_port,$(PORT_RESULTS)/6_final.odb,final-port,\
	  { test -f $(PORT_NETLIST) || $(MAKE) --no-print-directory synth-port; } && \
	  $(MAKE) --no-print-directory final-port PNR_THREADS=$(HANDOFF_THREADS))
	@( $(port_current) ) || { echo "handoff: dstt_port is still not current"; exit 1; }
	@$(call handoff_build,$(top_current),the routed dstt_top,$(TOP_RESULTS)/6_final.odb,final-top,\
	  { test -f $(TOP_NETLIST) || $(MAKE) --no-print-directory synth-top; } && \
	  $(MAKE) --no-print-directory -o final-port final-top PNR_THREADS=$(HANDOFF_THREADS))
	@( $(top_current) ) || { echo "handoff: dstt_top is still not current"; exit 1; }
	@$(call handoff_build,$(flat_current),flat timing,$(FLAT)/summary.txt,flat-timing,\
	  $(MAKE) --no-print-directory flat-timing FLAT_JOBS=2 FLAT_THREADS=2 || true)
	@( $(flat_current) ) || { echo "handoff: flat timing did not finish"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/flat_verdict
	@cd $(FLAT) && cp --parents $(FLAT_RUNS:%=%/summary.tsv) $(HANDOFF_WORK)/flat_verdict
	@tclsh scripts/flat_summary.tcl $(HANDOFF_WORK)/flat_verdict $(FLAT_RUNS) | grep "^flat: \(PASS\|FAIL\)" \
	  > $(HANDOFF_WORK)/flat_verdict.txt || true
	@cat $(HANDOFF_WORK)/flat_verdict.txt

# Copy a file into the hand-off: destination, source
HANDOFF_FILES :=
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Partition: the files sign-off read, the flow's extraction and the hand-off constraints
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.gds,$(PORT_FINAL)/dstt_port.gds))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.lef,$(PORT_FINAL)/dstt_port.lef))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.v,$(PORT_FINAL)/dstt_port.v))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.spef,$(PORT_RESULTS)/6_final.spef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port_$(corner).lib,$(PORT_FINAL)/dstt_port_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port_$(mode).sdc,$(HANDOFF_SDC_DIR)/dstt_port_$(mode).sdc)))

# Top: the merged GDS and netlist that sign-off read, its own views and constraints
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.gds,$(TOP_FINAL)/dstt_top.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.lef,$(TOP_VIEWS)/dstt_top.lef))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.v,$(TOP_FINAL)/dstt_top.v))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.spef,$(TOP_RESULTS)/6_final.spef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top_$(corner).lib,$(TOP_VIEWS)/dstt_top_$(call handoff_lower,$(corner)).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top_$(mode).sdc,$(HANDOFF_SDC_DIR)/dstt_top_$(mode).sdc)))

# Flat timing results and the records before and after the rebudget
$(eval $(call handoff_copy,$(HANDOFF_FLAT)/summary.txt,$(FLAT)/summary.txt))
$(foreach run,$(FLAT_RUNS),$(foreach file,summary.tsv setup_worst.rpt hold_worst.rpt,\
  $(eval $(call handoff_copy,$(HANDOFF_FLAT)/$(run)/$(file),$(FLAT)/$(run)/$(file)))))
$(foreach record,$(wildcard runs/flat_timing_*.rst),$(eval $(call handoff_copy,$(HANDOFF_FLAT)/$(notdir $(record)),$(record))))

handoff-files: $(HANDOFF_FILES)
	@printf '%s\n' $(HANDOFF_FILES) | LC_ALL=C sort > $(HANDOFF_WORK)/files.txt
