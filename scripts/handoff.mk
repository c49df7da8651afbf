# Hand-off views of both levels

HANDOFF := $(CURDIR)/build/handoff
HANDOFF_PORT := $(HANDOFF)/dstt_port
HANDOFF_TOP := $(HANDOFF)/dstt_top
HANDOFF_FLAT := $(HANDOFF)/flat
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_UNSIGNED ?= 0
HANDOFF_REBUILD ?= 0
# Sign-off runs of the handed levels, and the step that makes their layouts current
HANDOFF_PORT_RUN ?= dstt_port
HANDOFF_TOP_RUN ?= dstt_top
HANDOFF_LAYOUTS ?= handoff-layouts
HANDOFF_TITLE ?= Kariba-DSTT hand-off
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)
HANDOFF_DIRTY = $(shell git status --porcelain --untracked-files=no | head -n 1)
HANDOFF_ORIGIN = written by make handoff from the routed database at commit $(HANDOFF_COMMIT) $(if $(HANDOFF_DIRTY),(tree with uncommitted changes),(clean tree))
handoff_lower = $(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff))

.PHONY: handoff-layouts handoff-files check-handoff check-handoff-broken

# Build the hand-off in two passes, so that the copies see the layouts as built
# The manifest goes before the first copy, so that a run that stops there
# leaves no manifest over files it does not describe. It fails unless both
# levels are signed off on the handed files; HANDOFF_UNSIGNED=1 writes it all
# the same, with NOT SIGNED OFF and the reasons in its first lines.
handoff:
	@$(MAKE) --no-print-directory $(HANDOFF_LAYOUTS)
	@rm -f $(HANDOFF)/MANIFEST.txt
	@$(MAKE) --no-print-directory handoff-files
	@find $(HANDOFF) -type f ! -name MANIFEST.txt | LC_ALL=C sort | comm -23 - $(HANDOFF_WORK)/files.txt | xargs -r rm -v
	HANDOFF_UNSIGNED=$(HANDOFF_UNSIGNED) python3 scripts/handoff_manifest.py --root $(CURDIR) --out $(HANDOFF) \
	  --files $(HANDOFF_WORK)/files.txt --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  --flat-verdict $(HANDOFF_WORK)/flat_verdict.txt \
	  --report dstt_port=build/signoff/$(HANDOFF_PORT_RUN)/report.json --report dstt_top=build/signoff/$(HANDOFF_TOP_RUN)/report.json \
	  --final dstt_port=$(patsubst $(CURDIR)/%,%,$(PORT_FINAL)) --final dstt_top=$(patsubst $(CURDIR)/%,%,$(TOP_FINAL)) \
	  --title "$(HANDOFF_TITLE)"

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

# Partition: the files sign-off read, its extraction and the hand-off constraints
# The SPEF is sign-off's own, one file for every corner, since the kit's rules have
# one RC corner. The flow's extraction read the top's scan output wire 82 ps slower.
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.gds,$(PORT_FINAL)/dstt_port.gds))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.lef,$(PORT_FINAL)/dstt_port.lef))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.v,$(PORT_FINAL)/dstt_port.v))
$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port.spef,build/signoff/$(HANDOFF_PORT_RUN)/parasitics/SS.spef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port_$(corner).lib,$(PORT_FINAL)/dstt_port_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF_PORT)/dstt_port_$(mode).sdc,$(HANDOFF_SDC_DIR)/dstt_port_$(mode).sdc)))

# Top: the merged GDS and netlist that sign-off read, its own views and constraints
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.gds,$(TOP_FINAL)/dstt_top.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.lef,$(TOP_VIEWS)/dstt_top.lef))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.v,$(TOP_FINAL)/dstt_top.v))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top.spef,build/signoff/$(HANDOFF_TOP_RUN)/parasitics/SS.spef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top_$(corner).lib,$(TOP_VIEWS)/dstt_top_$(call handoff_lower,$(corner)).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF_TOP)/dstt_top_$(mode).sdc,$(HANDOFF_SDC_DIR)/dstt_top_$(mode).sdc)))

# Flat timing results and the records before and after the rebudget
$(eval $(call handoff_copy,$(HANDOFF_FLAT)/summary.txt,$(FLAT)/summary.txt))
$(foreach run,$(FLAT_RUNS),$(foreach file,summary.tsv setup_worst.rpt hold_worst.rpt,\
  $(eval $(call handoff_copy,$(HANDOFF_FLAT)/$(run)/$(file),$(FLAT)/$(run)/$(file)))))
$(foreach record,$(wildcard runs/flat_timing_*.rst),$(eval $(call handoff_copy,$(HANDOFF_FLAT)/$(notdir $(record)),$(record))))

handoff-files: $(HANDOFF_FILES)
	@printf '%s\n' $(HANDOFF_FILES) | LC_ALL=C sort > $(HANDOFF_WORK)/files.txt

# Time each level's hand-off alone in OpenSTA: kit cells with the clock gate
# arc of flat timing, memories, the partition's views at the top
# HANDOFF_CHECK_SPEF=signoff reads the SPEF from sign-off's own folder instead of
# the hand-off's copy of it.
HANDOFF_CHECK_SPEF ?= handoff
HANDOFF_CHECK := $(HANDOFF_WORK)/check$(if $(filter signoff,$(HANDOFF_CHECK_SPEF)),_signoff_spef)
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_CHECK_RUNS := $(foreach level,port top,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_TOLERANCE ?= 15
HANDOFF_TOLERANCE_PCT ?= 1
.PHONY: $(HANDOFF_CHECK_RUNS:%=check-handoff-%)
handoff_run = $(if $(filter top,$(1)),$(HANDOFF_TOP_RUN),$(HANDOFF_PORT_RUN))
handoff_check_spef = $(strip $(if $(filter signoff,$(HANDOFF_CHECK_SPEF)),build/signoff/$(call handoff_run,$(1))/parasitics/$(2).spef,\
  $(HANDOFF)/dstt_$(1)/dstt_$(1).spef))
handoff_check_libs = $(call flat_libs,$(2)) $(if $(filter top,$(1)),$(HANDOFF_PORT)/dstt_port_$(2).lib)
handoff_check = CHECK_LEVEL=dstt_$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(call handoff_check_libs,$(1),$(3))" \
  CHECK_NETLIST=$(HANDOFF)/dstt_$(1)/dstt_$(1).v CHECK_SPEF=$(call handoff_check_spef,$(1),$(3)) \
  CHECK_SDC=$(or $(5),$(HANDOFF)/dstt_$(1)/dstt_$(1)_$(2).sdc) CHECK_REPORT=build/signoff/$(call handoff_run,$(1))/report.json \
  CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_TOLERANCE_PCT=$(HANDOFF_TOLERANCE_PCT) CHECK_OUT=$(4) sta -no_splash -threads 2 -exit scripts/check_handoff.tcl
HANDOFF_CHECK_LIBERTY := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach vt,L R SL,\
  $(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

check-handoff:
	@test -f $(HANDOFF)/MANIFEST.txt || { echo "check-handoff: FAIL no finished hand-off in $(HANDOFF), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_CHECK)
	@$(MAKE) --no-print-directory -j 2 -k $(HANDOFF_CHECK_RUNS:%=check-handoff-%) check-handoff-broken; \
	status=$$?; \
	printf 'level\tmode\tcorner\tcheck\thandoff_ps\tsignoff_ps\tgap_ps\tendpoint\n' > $(HANDOFF_CHECK)/summary.tsv; \
	cat $(HANDOFF_CHECK_RUNS:%=$(HANDOFF_CHECK)/%/summary.tsv) >> $(HANDOFF_CHECK)/summary.tsv 2> /dev/null; \
	awk -F '\t' '{ printf "%-10s %-6s %-6s %-14s %10s %10s %8s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' \
	  $(HANDOFF_CHECK)/summary.tsv | cut -c1-150; \
	if [ $$status -eq 0 ]; then echo "check-handoff: PASS every level, mode and corner"; \
	else echo "check-handoff: FAIL, see $(HANDOFF_CHECK)"; exit 1; fi

$(HANDOFF_CHECK_RUNS:%=check-handoff-%): check-handoff-%: $(HANDOFF_CHECK_LIBERTY)
	@mkdir -p $(HANDOFF_CHECK)/$*
	@$(call handoff_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(HANDOFF_CHECK)/$*) \
	  > $(HANDOFF_CHECK)/$*/run.log 2>&1; status=$$?; grep "^check-handoff: \(PASS\|FAIL\)" $(HANDOFF_CHECK)/$*/run.log; exit $$status

# Run the check once on the partition's constraints without output delays,
# where it must fail on the unconstrained outputs
check-handoff-broken: $(HANDOFF_CHECK_LIBERTY)
	@mkdir -p $(HANDOFF_CHECK)/broken
	@grep -v "^set_output_delay" $(HANDOFF_PORT)/dstt_port_func.sdc > $(HANDOFF_CHECK)/broken/broken.sdc
	@if $(call handoff_check,port,func,SS,$(HANDOFF_CHECK)/broken,$(HANDOFF_CHECK)/broken/broken.sdc) \
	  > $(HANDOFF_CHECK)/broken/run.log 2>&1; then \
	  echo "check-handoff: FAIL the check passed constraints without output delays"; exit 1; \
	elif grep -q "unconstrained endpoints, see" $(HANDOFF_CHECK)/broken/run.log; then \
	  echo "check-handoff: the check fails as it must on constraints without output delays:"; \
	  grep "^check-handoff: FAIL" $(HANDOFF_CHECK)/broken/run.log | sed 's/^/  /'; \
	else echo "check-handoff: FAIL the check failed on the broken constraints for another reason"; \
	  tail -n 5 $(HANDOFF_CHECK)/broken/run.log; exit 1; fi
