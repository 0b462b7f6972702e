LANES ?= 8
THREADS ?= 8
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base

# A derivative names its own top, the file that holds it and its flow configuration.
DESIGN_NAME ?= cfu
DESIGN_TOP_FILE ?=
FLOW_CONFIG ?= flow/config.mk

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
NETLIST_SDC = $(FLOW_RESULTS)/1_2_yosys.sdc

LAYPNR := $(shell command -v laypnr)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  -o $(abspath $(NETLIST)) -o $(abspath $(NETLIST_SDC)) -o $(NETLIST) -o $(NETLIST_SDC)

# SYNTHESIS
# gatesyn writes the netlist where the flow expects its own synthesis, so the flow starts
# at the floorplan. Later stages of an older netlist are removed. A derivative's top and
# its file follow the thread count.
.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(wildcard rtl/*.sv) $(DESIGN_TOP_FILE) constraints/cfu_func.sdc tools/synth.tcl
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	gatesyn --run-record $(FLOW_REPORTS)/synth_run.json tools/synth.tcl \
	  $(LANES) $(NETLIST) $(FLOW_REPORTS) $(FLOW_OBJECTS)/synth_stages $(THREADS)$(if $(DESIGN_TOP_FILE), $(DESIGN_NAME) $(DESIGN_TOP_FILE)) \
	  > $(FLOW_REPORTS)/synth.log 2>&1; status=$$?; tail -8 $(FLOW_REPORTS)/synth.log; exit $$status
	cp constraints/cfu_func.sdc $(NETLIST_SDC)
	python3 flow/outline.py $(NETLIST) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --report | tee $(FLOW_REPORTS)/outline.txt

# LAYOUT
# The stages of OpenROAD-flow-scripts, run by laypnr. finish writes the routed design as
# 6_final.def, which sign-off reads, and the GDS merged from it.
.PHONY: floorplan place place_repair_timing cts grt route finish
floorplan place place_repair_timing cts grt route finish: $(NETLIST)
	$(ORFS) $@

# ECO
# Power recovery and repair on the routed design of FLOW_VARIANT. The flow's parasitics
# are used unless ECO_SPEF_DIR names sign-off's parasitics of that same layout. It writes
# a variant of its own, whose final report and GDS merge give its DEF and GDS. It runs
# through routing and fill even when nothing needs repair.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_SPEF_DIR ?=
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST=$(abspath $(NETLIST)) \
  -o $(abspath $(ECO_RESULTS)/1_2_yosys.v) -o $(abspath $(ECO_RESULTS)/1_2_yosys.sdc)

.PHONY: eco
eco: $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(abspath $<) ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR)))
	$(ORFS_ECO) do-6_report do-gds

$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) finish

# HAND-OFF VIEWS
# laypnr reads its own routed database, through the flow's run target so that the scripts
# see the platform's library lists. Every timing model and every port table gets a session
# of its own, with one corner loaded.
VIEWS_DIR ?= build/views
VIEW_THREADS ?= 2
VIEW_SOURCE = $(FINAL_RESULTS)/6_final.odb
VIEW_MODES = func shift
VIEW_CORNERS = ss ff
ORFS_VIEW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(VIEW_THREADS) OPENROAD_EXE=$(LAYPNR) \
  VIEW_SOURCE=$(abspath $(VIEW_SOURCE)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) run

.PHONY: views-abstract views-models views-compare
views-abstract: $(VIEW_SOURCE)
	$(ORFS_VIEW) RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=views_abstract

# Mode and corner as arguments. The model reads the mode's constraints without driving
# cells. The port tables come from the project's constraints, with the reference pins
# that resolve them, and from the hand-off constraints.
define view_sessions
.PHONY: views-model-$(1)-$(2) views-ports-$(1)-$(2) views-compare-$(1)-$(2)
views-model-$(1)-$(2): $(VIEW_SOURCE) $(VIEWS_DIR)/model/$(DESIGN_NAME)_$(1).sdc
	$(ORFS_VIEW) RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_model_$(1)_$(2) \
	  VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(abspath $(VIEWS_DIR)/model/$(DESIGN_NAME)_$(1).sdc)

views-ports-$(1)-$(2): $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)/model
	$(ORFS_VIEW) RUN_SCRIPT=flow/view_ports.tcl RUN_LOG_NAME_STEM=views_ports_$(1)_$(2) \
	  VIEW_CORNER=$(2) VIEW_SDC=$(abspath constraints/cfu_$(1).sdc) \
	  VIEW_PORTS_NAME=$(1)_$(2).project VIEW_RESOLVE=1

views-compare-$(1)-$(2): $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc
	$(ORFS_VIEW) RUN_SCRIPT=flow/view_ports.tcl RUN_LOG_NAME_STEM=views_compare_$(1)_$(2) \
	  VIEW_CORNER=$(2) VIEW_SDC=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc) VIEW_PORTS_NAME=$(1)_$(2).handoff
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sessions,$(mode),$(corner)))))

views-models: $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=views-model-$(mode)-%))
views-compare: $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=views-compare-$(mode)-%))

# EQUIVALENCE
# The routed netlist against the RTL in functional mode, with scan_en held low and both
# clocks listed. The scan outputs carry only the chains, so they are taken off the
# reference and become internal wires in a copy of the netlist, which also loses its
# fill, tap and decap cells. eqcheck refuses links and inputs in its own folder, so each
# job runs in the real folder with its inputs one folder below.
EQ_NETLIST ?= $(ECO_RESULTS)/6_final.v
EQ_RTL_ROOT ?= .
EQ_STAGES ?= $(FLOW_OBJECTS)/synth_stages
EQ_WALL_S ?= 600
EQ_RSS_GB ?= 16
EQ_REMOVED_PORTS = scan_out
EQ_DROPPED_CELLS = FILLER* DECAP* TAPCELL*
EQ_ROOT = $(or $(realpath $(FLOW_OBJECTS)),$(error $(FLOW_OBJECTS) does not exist))
EQ_LIBS = $(foreach vt,LVT RVT,$(foreach lib,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Job folder, netlist, synthesis stages, the folder that holds the RTL and a table of
# renamed spare flops as arguments.
# The synthesized netlist is always proved against the frozen RTL. The outer time-out
# catches a checker that overruns its own wall budget. Every exit but 0 fails, a
# time-out or no answer included.
define eqcheck_job
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN_NAME)$(if $(DESIGN_TOP_FILE),, -G LANES=$(LANES)) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
  -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(sort $(wildcard $(4)/rtl/*.sv))$(if $(DESIGN_TOP_FILE), $(4)/$(DESIGN_TOP_FILE))
$(PYTHON) tools/functional_netlist.py $(2) $(1)/in/netlist.v \
  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
  $(foreach cell,$(EQ_DROPPED_CELLS),--drop-cell '$(cell)')$(if $(5), --rename $(5))
cp -r $(3) $(1)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
  -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@RSS@|$(EQ_RSS_GB)|' tools/eqcheck.yaml > $(1)/job.yaml
cd $(1) && timeout -k 30 $$(($(EQ_WALL_S) + 120)) eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -8 eqcheck.log; echo "eqcheck exit $$status on $(2)"; exit $$status
endef

.PHONY: equivalence equivalence-synth equivalence-change-synth equivalence-change-layout
ifeq ($(FINAL),halt_on_error)
equivalence: equivalence-change-synth equivalence-change-layout
else
equivalence: $(EQ_NETLIST) $(EQ_STAGES)
	$(call eqcheck_job,$(EQ_ROOT)/eqcheck,$(abspath $(EQ_NETLIST)),$(EQ_STAGES),$(EQ_RTL_ROOT))
endif

# A METAL-ONLY CHANGE IN TWO STEPS
# The one-step proof of the changed layout against the patched RTL found no relation
# between the registers within its budget (run 045). The change is proved instead as the
# patched RTL against its synthesized netlist, as after any synthesis, and that netlist
# against the changed layout's, register by register in mode strict, with the flop copies
# merged back and the spare flop named after the register that it holds.
EQ_CHANGE_JOB = $(EQ_ROOT)/eqcheck_change

equivalence-change-synth: $(HALT_NETLIST) $(EQ_STAGES)
	$(call eqcheck_job,$(EQ_ROOT)/eqcheck_change_synth,$(abspath $(HALT_NETLIST)),$(EQ_STAGES),$(EQ_RTL_ROOT))

equivalence-change-layout: $(EQ_NETLIST) $(HALT_NETLIST)
	rm -rf $(EQ_CHANGE_JOB) && mkdir -p $(EQ_CHANGE_JOB)/in
	$(PYTHON) tools/functional_netlist.py $(HALT_NETLIST) $(EQ_CHANGE_JOB)/in/reference.v \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port))
	$(PYTHON) tools/functional_netlist.py $(EQ_NETLIST) $(EQ_CHANGE_JOB)/in/candidate.v \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
	  $(foreach cell,$(EQ_DROPPED_CELLS),--drop-cell '$(cell)') --rename $(EQ_RENAME) --register-names $(HALT_NETLIST)
	{ echo "input_paths: ['in/reference.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "registers: paired"; echo "mode: strict"; echo "clock: ['clk', 'cfg_clk']"; echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; echo "budget_wall_s: $(EQ_WALL_S)"; echo "budget_rss_gb: $(EQ_RSS_GB)"; \
	  echo "report_json: 'eqcheck.json'"; echo "threads: $(THREADS)"; } > $(EQ_CHANGE_JOB)/job.yaml
	cd $(EQ_CHANGE_JOB) && timeout -k 30 $$(($(EQ_WALL_S) + 120)) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -4 eqcheck.log; echo "eqcheck exit $$status on $(abspath $(EQ_NETLIST)) against $(HALT_NETLIST)"; exit $$status

equivalence-synth: $(NETLIST)
	$(call eqcheck_job,$(EQ_ROOT)/eqcheck_synth,$(abspath $(NETLIST)),$(FLOW_OBJECTS)/synth_stages,.)

$(ECO_RESULTS)/6_final.v:
	$(MAKE) eco

comma := ,
empty :=
space := $(empty) $(empty)

# TOOLS ON THE MACHINE
# CI asks for these before it starts.
TEAM_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# MACRO WIRES
# Wire lengths between the even write data registers and their macros, and from bank 0's
# read data pins to their registers, on a routed database (LAYOUT, the final one unless
# given).
LAYOUT ?= $(ECO_RESULTS)/6_final.odb

.PHONY: macro-wires
macro-wires:
	LAYOUT=$(abspath $(LAYOUT)) $(LAYPNR) -exit -no_init scripts/macro_wires.tcl

# METAL-ONLY CHANGE HALT_ON_ERROR, SYNTHESIS
# The patched RTL, synthesized by the project's script in its patched copy. The netlist is
# the change's files.synth, against which equivalence proves the changed layout.
HALT_REPORTS = $(HALT_DIR)/synth/reports

.PHONY: halt-on-error-synth
halt-on-error-synth: halt-on-error-src
	$(MAKE) --no-print-directory $(HALT_NETLIST)

$(HALT_NETLIST): $(wildcard $(HALT_SRC)/rtl/*.sv $(HALT_SRC)/rtl/lanes4/*.sv) \
  $(wildcard $(HALT_SRC)/constraints/cfu_func.sdc $(HALT_SRC)/tools/synth.tcl) | halt-on-error-src
	mkdir -p $(HALT_REPORTS)
	gatesyn --run-record $(HALT_REPORTS)/synth_run.json $(HALT_SRC)/tools/synth.tcl \
	  $(LANES) $@ $(HALT_REPORTS) $(HALT_DIR)/synth/stages $(THREADS)$(if $(DESIGN_TOP_FILE), $(DESIGN_NAME) $(HALT_SRC)/$(DESIGN_TOP_FILE)) \
	  > $(HALT_REPORTS)/synth.log 2>&1; status=$$?; tail -8 $(HALT_REPORTS)/synth.log; exit $$status

# The stages come from the netlist's synthesis run.
$(HALT_DIR)/synth/stages: $(HALT_NETLIST)
	test -d $@

# METAL-ONLY CHANGE HALT_ON_ERROR, LAYOUT
# The change's script on the release's routed database, as a variant of its own, whose
# final report and GDS merge give its DEF, netlist, parasitics and GDS.
HALT_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(HALT_VARIANT)
ORFS_HALT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(HALT_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST=$(abspath $(NETLIST)) \
  -o $(abspath $(HALT_RESULTS)/1_2_yosys.v) -o $(abspath $(HALT_RESULTS)/1_2_yosys.sdc)

.PHONY: halt-on-error
halt-on-error: $(ECO_RESULTS)/6_final.odb
	rm -rf $(HALT_RESULTS) && mkdir -p $(HALT_RESULTS)
	$(ORFS_HALT) run RUN_SCRIPT=flow/halt_on_error.tcl RUN_LOG_NAME_STEM=6_halt_on_error ECO_SOURCE=$(abspath $<)
	$(ORFS_HALT) do-6_report do-gds
