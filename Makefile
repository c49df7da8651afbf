# Kariba-DSTT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Kit views at the slow corner, LVT first
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SLOW_LIB_NAMES := AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
                  OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz \
                  SEQ_%VT_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,L R,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_LIB_NAMES))))
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LIBS := $(MACROS:%=$(KIT_LIB)/%.lib)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(MACROS:%=$(KIT)/lef/%.lef)

# RTL of each level, packages first
sources = $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
COMMON_RTL := $(call sources,rtl/common)
PORT_RTL := $(COMMON_RTL) $(call sources,rtl/port)
TOP_RTL := $(PORT_RTL) $(call sources,rtl/top)
CELL_MODELS := $(wildcard tb/cells/*.sv tb/macros/*.sv)

# Synthesis outputs
SYNTH_DIR := build/synth
PORT_SYNTH := $(SYNTH_DIR)/port
TOP_SYNTH := $(SYNTH_DIR)/top
PORT_NETLIST := $(PORT_SYNTH)/dstt_port.v
TOP_NETLIST := $(TOP_SYNTH)/dstt_top.v
PORT_SDC := constraints/dstt_port.sdc
TOP_SDC := constraints/dstt_top.sdc

.PHONY: all lint synth synth-port synth-top equivalence equivalence-port equivalence-top equivalence-final floorplan place route ci signoff release handoff

all: synth

# RTL checks
lint: lint-rtl

# Synthesis
synth: synth-port synth-top
synth-port: $(PORT_NETLIST)
synth-top: $(TOP_NETLIST)

# Equivalence of the synthesized netlists with the RTL
equivalence: equivalence-port equivalence-top
equivalence-port: prove-port
equivalence-top: prove-top

# Equivalence of the routed netlists with the RTL
equivalence-final: prove-final-port prove-final-top

# Continuous integration: sign-off front checks, the flow at full size and own checks
ci:
	bash scripts/ci.sh

# Full build of both levels to GDS, their sign-off runs and the project's own checks
signoff:
	bash scripts/signoff.sh

# The same with the sign-off command's release bars, then the hand-off views
# built from those layouts and timed alone
release:
	RELEASE=1 bash scripts/signoff.sh

# Layout stages, filled in by the layout include
floorplan:
place:
route:

include tools/tools.mk
include tools/sim.mk
include tools/pnr.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/recovery.mk
