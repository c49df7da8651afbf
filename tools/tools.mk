# Synthesis, lint and equivalence commands

THREADS := 4
comma := ,
empty :=
space := $(empty) $(empty)
define newline


endef
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]
lib_flags = $(addprefix --lib ,$(1))

.PHONY: lint-rtl prove-port prove-top prove-final-port prove-final-top

# Lint the RTL of both levels, with the cell and macro models trusted
LINT_FLAGS := --rules chip --no-async --rising-only --gate ICGx1_ASAP7_75t_R \
              $(addprefix --ours ,$(CELL_MODELS)) --threads $(THREADS)
lint-rtl:
	@echo "lint: dstt_port"
	gatesyn lint $(LINT_FLAGS) --top dstt_port $(PORT_RTL)
	@echo "lint: dstt_top"
	gatesyn lint $(LINT_FLAGS) --top dstt_top $(TOP_RTL)

# Synthesize the partition with its macros
$(PORT_NETLIST): $(PORT_RTL) $(PORT_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -f $@
	SYNTH_FILES="$(PORT_RTL)" SYNTH_SDC=$(PORT_SDC) SLOW_LIBS="$(SLOW_LIBS)" \
	  MACRO_LIBS="$(MACRO_LIBS)" KIT_LEFS="$(KIT_LEFS)" \
	  gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl dstt_port $(@D) 2>&1 | tee $(@D)/synth.log
	cp $(PORT_SDC) $(@D)/dstt_port.sdc

# Synthesize the top with the partition as a black box
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -f $@
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SLOW_LIBS="$(SLOW_LIBS)" \
	  SYNTH_BLACKBOX=dstt_port KIT_LEFS="$(KIT_LEFS)" \
	  gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl dstt_top $(@D) 2>&1 | tee $(@D)/synth.log
	cp $(TOP_SDC) $(@D)/dstt_top.sdc

# Equivalence job of one level: folder, top, libraries, clocks, further keys, and the
# netlist and hints where they differ from synthesis. The checker refuses inputs in its
# working folder and paths through links, so it runs in the real build folder with each
# level's files one folder below.
define equivalence_job
input_paths:
  - ['$(1)/eq/$(2).ref.v', '$(1)/eq/$(2).ref.v.boxes']
  - ['$(or $(strip $(6)),$(1)/$(2).v)', '$(1)/eq/$(2).ref.v.boxes']
verilog_design1_top: '$(2)'
verilog_design2_top: '$(2)'
liberty_files: $(call yaml_list,$(3))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call yaml_list,$(4))
hints: ['$(or $(strip $(7)),$(1)/stages)']
report_json: '$(1)/eq/report.json'
log_file: '$(1)/eq/eqcheck.log'
budget_wall_s: 1800
threads: $(THREADS)
$(5)
endef

$(PORT_SYNTH)/eq $(TOP_SYNTH)/eq:
	mkdir -p $@

# Prove the partition netlist against its RTL
prove-port: $(PORT_NETLIST) | $(PORT_SYNTH)/eq
	@echo "equivalence: reference of dstt_port"
	gatesyn ref --threads $(THREADS) --top dstt_port $(call lib_flags,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  -o $(PORT_SYNTH)/eq/dstt_port.ref.v --findings $(PORT_SYNTH)/eq/findings.txt $(PORT_RTL)
	$(file > $(PORT_SYNTH)/eq/job.yaml,$(call equivalence_job,port,dstt_port,$(SLOW_LIBS) $(MACRO_LIBS),clk))
	@echo "equivalence: dstt_port netlist against the RTL"
	cd $(realpath $(SYNTH_DIR)) && eqcheck --config port/eq/job.yaml 2>&1 | tee port/eq/run.log

# Prove the top netlist against its RTL, with the partition compared at its pins
prove-top: $(TOP_NETLIST) | $(TOP_SYNTH)/eq
	@echo "equivalence: reference of dstt_top"
	gatesyn ref --threads $(THREADS) --top dstt_top --blackbox dstt_port $(call lib_flags,$(SLOW_LIBS)) \
	  -o $(TOP_SYNTH)/eq/dstt_top.ref.v --findings $(TOP_SYNTH)/eq/findings.txt $(TOP_RTL)
	$(file > $(TOP_SYNTH)/eq/job.yaml,$(call equivalence_job,top,dstt_top,$(SLOW_LIBS),clk pclk,control_rule: off))
	@echo "equivalence: dstt_top netlist against the RTL"
	cd $(realpath $(SYNTH_DIR)) && eqcheck --config top/eq/job.yaml 2>&1 | tee top/eq/run.log

# Routed netlists of both levels, with every Vt that repair may pick
ROUTED_DIR := build/pnr
PORT_ROUTED := $(ROUTED_DIR)/port/final/dstt_port.v
TOP_ROUTED := $(ROUTED_DIR)/top/final/dstt_top.v
ROUTED_LIBS := $(foreach vt,L R SL,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_LIB_NAMES))))

# Copy a routed netlist without its scan outputs: source, copy
# The RTL ties the scan outputs, which the stitched chains drive, so both sides
# lose them and the scan enable is held low in the job.
cut_scan_outputs = sed -E -e '/^\s*scan_out,$$/d' -e '/^\s*output .*\bscan_out;/d' \
  -e 's/\.Y\(scan_out\[[0-9]+\]\)/.Y()/' $(1) > $(2)

# Jobs of the routed netlists, run from build with the synthesis stages as hints
PORT_ROUTED_JOB = $(call equivalence_job,pnr/port,dstt_port,$(ROUTED_LIBS) $(MACRO_LIBS),clk,$(SCAN_HELD),\
  pnr/port/eq/dstt_port.v,synth/port/stages)
TOP_ROUTED_JOB = $(call equivalence_job,pnr/top,dstt_top,$(ROUTED_LIBS),clk pclk,control_rule: off$(newline)$(SCAN_HELD),\
  pnr/top/eq/dstt_top.v,synth/top/stages)
SCAN_HELD := constants: {scan_en: 0}

$(ROUTED_DIR)/port/eq $(ROUTED_DIR)/top/eq:
	mkdir -p $@

# Prove the routed partition against its RTL
prove-final-port: $(PORT_ROUTED) | $(ROUTED_DIR)/port/eq
	@echo "equivalence: reference of dstt_port without scan_out"
	gatesyn ref --threads $(THREADS) --top dstt_port --remove-port scan_out \
	  $(call lib_flags,$(ROUTED_LIBS) $(MACRO_LIBS)) -o $(ROUTED_DIR)/port/eq/dstt_port.ref.v \
	  --findings $(ROUTED_DIR)/port/eq/findings.txt $(PORT_RTL)
	$(call cut_scan_outputs,$(PORT_ROUTED),$(ROUTED_DIR)/port/eq/dstt_port.v)
	$(file > $(ROUTED_DIR)/port/eq/job.yaml,$(PORT_ROUTED_JOB))
	@echo "equivalence: routed dstt_port netlist against the RTL"
	cd $(realpath build) && eqcheck --config pnr/port/eq/job.yaml 2>&1 | tee pnr/port/eq/run.log

# Prove the routed top against its RTL, with the partitions compared at their pins
prove-final-top: $(TOP_ROUTED) | $(ROUTED_DIR)/top/eq
	@echo "equivalence: reference of dstt_top without scan_out"
	gatesyn ref --threads $(THREADS) --top dstt_top --blackbox dstt_port --remove-port scan_out \
	  $(call lib_flags,$(ROUTED_LIBS)) -o $(ROUTED_DIR)/top/eq/dstt_top.ref.v \
	  --findings $(ROUTED_DIR)/top/eq/findings.txt $(TOP_RTL)
	$(call cut_scan_outputs,$(TOP_ROUTED),$(ROUTED_DIR)/top/eq/dstt_top.v)
	$(file > $(ROUTED_DIR)/top/eq/job.yaml,$(TOP_ROUTED_JOB))
	@echo "equivalence: routed dstt_top netlist against the RTL"
	cd $(realpath build) && eqcheck --config pnr/top/eq/job.yaml 2>&1 | tee pnr/top/eq/run.log
