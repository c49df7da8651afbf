# Power and area recovery figures of a level

RECOVERY_BUILD ?= build
RECOVERY_NAME ?= $(notdir $(abspath $(RECOVERY_BUILD)))
RECOVERY_OUT ?= build/recovery/$(RECOVERY_NAME)
RECOVERY_STA ?= sta
RECOVERY_PYTHON ?= python3
LEVEL ?= port

# Layout, wires and sign-off run of the level
# RECOVERY_SIGNOFF and RECOVERY_PORT_SIGNOFF take sign-off runs in other folders.
recovery_design = $(if $(filter top,$(LEVEL)),dstt_top,dstt_port)
recovery_netlist = $(RECOVERY_BUILD)/pnr/$(LEVEL)/final/$(recovery_design).v
recovery_spef = $(RECOVERY_BUILD)/pnr/$(LEVEL)/results/asap7/$(recovery_design)/base/6_final.spef
recovery_signoff = $(or $(RECOVERY_SIGNOFF),$(RECOVERY_BUILD)/signoff/$(recovery_design))

# Kit views of a corner, every Vt, and the partition's view the top was built on
recovery_libs = $(foreach vt,L R SL,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,$(vt),\
  $(call flat_lib_names,$(1)) SEQ_%VT_$(1)_nldm_220123.lib))) $(MACRO_LIBS) \
  $(if $(filter top,$(LEVEL)),$(RECOVERY_BUILD)/pnr/top/partition/dstt_port_$(1).lib)

# Time the partition at both corners with its wires, and read only the structure of the top
recovery_corners = $(if $(filter top,$(LEVEL)),SS,SS FF)
recovery_run = RECOVERY_LEVEL=$(recovery_design) RECOVERY_CORNER=$(1) RECOVERY_LIBS="$(call recovery_libs,$(1))" \
  RECOVERY_NETLIST=$(recovery_netlist) RECOVERY_SDC=constraints/$(recovery_design).sdc \
  RECOVERY_SPEF=$(if $(filter top,$(LEVEL)),,$(recovery_spef)) RECOVERY_STRUCTURE=$(if $(filter SS,$(1)),1,0) \
  RECOVERY_OUT=$(RECOVERY_OUT)/$(LEVEL) $(RECOVERY_STA) -no_splash -threads 1 -exit scripts/recovery.tcl \
  > $(RECOVERY_OUT)/$(LEVEL)/sta_$(1).log 2>&1

.PHONY: report-recovery

# Measure the level in one timer session a corner, side by side, then print the tables
report-recovery:
	@if [ "$(LEVEL)" != port ] && [ "$(LEVEL)" != top ]; then echo "recovery: FAIL  LEVEL must be port or top"; exit 1; fi
	@mkdir -p $(RECOVERY_OUT)/$(LEVEL)
	@echo "recovery: $(recovery_design) of $(RECOVERY_BUILD), logs in $(RECOVERY_OUT)/$(LEVEL)"
	@status=0; \
	$(foreach corner,$(recovery_corners),{ $(call recovery_run,$(corner)); echo $$? > $(RECOVERY_OUT)/$(LEVEL)/sta_$(corner).status; } & ) \
	wait; \
	for corner in $(recovery_corners); do \
	  grep -h "^recovery:" $(RECOVERY_OUT)/$(LEVEL)/sta_$$corner.log; \
	  [ "$$(cat $(RECOVERY_OUT)/$(LEVEL)/sta_$$corner.status)" = 0 ] || status=1; \
	done; \
	exit $$status
	$(RECOVERY_PYTHON) scripts/recovery_report.py --level $(recovery_design) --config signoff/$(recovery_design).toml \
	  --signoff $(recovery_signoff) --partition-signoff $(or $(RECOVERY_PORT_SIGNOFF),$(RECOVERY_BUILD)/signoff/dstt_port) \
	  --measured $(RECOVERY_OUT)/$(LEVEL) 2>&1 | tee $(RECOVERY_OUT)/$(recovery_design).txt
