# Flat timing across both levels

FLAT := build/flat
FLAT_STA ?= sta
FLAT_THREADS ?= 2
FLAT_JOBS ?= 2
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_NETLIST ?= build/pnr/top/final/dstt_top.v
FLAT_PORT_NETLIST ?= build/pnr/port/final/dstt_port.v
FLAT_TOP_SPEF ?= build/pnr/top/results/asap7/dstt_top/base/6_final.spef
FLAT_PORT_SPEF ?= build/pnr/port/results/asap7/dstt_port/base/6_final.spef
FLAT_UNANNOTATED_LIMIT ?= 5
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

# Kit views of a corner, every Vt, with the sequential cells from the copy below
flat_lib_names = AO_%VT_$(1)_nldm_211120.lib.gz INVBUF_%VT_$(1)_nldm_220122.lib.gz \
  OA_%VT_$(1)_nldm_211120.lib.gz SIMPLE_%VT_$(1)_nldm_211120.lib.gz
flat_libs = $(foreach vt,L R SL,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(call flat_lib_names,$(1)))) \
  $(abspath $(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)) $(MACRO_LIBS)

.PHONY: flat-timing $(FLAT_RUNS:%=flat-%)

flat-timing:
	@mkdir -p $(FLAT)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_RUNS:%=flat-%)
	tclsh scripts/flat_summary.tcl $(FLAT) $(FLAT_RUNS)

# Drop the condition on the clock gates' clock arc. With it, OpenSTA passes no
# edge through a gate whose test enable is held at 1, which leaves every gated
# register untimed in shift mode.
$(FLAT)/liberty/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

$(FLAT_RUNS:%=flat-%): flat-%: $(foreach corner,$(FLAT_CORNERS),$(foreach vt,L R SL,$(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
	@mkdir -p $(FLAT)/$*
	@echo "flat: $* on $(FLAT_STA), log in $(FLAT)/$*/run.log"
	@FLAT_CORNER=$(firstword $(subst _, ,$*)) FLAT_MODE=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT)/$* \
	  FLAT_LIBS="$(call flat_libs,$(firstword $(subst _, ,$*)))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_SDC=$(TOP_SDC) \
	  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  $(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/$*/run.log
