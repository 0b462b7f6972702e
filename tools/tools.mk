LANES ?= 8
THREADS ?= 8
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cfu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cfu/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/cfu/$(FLOW_VARIANT)
NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
NETLIST_SDC = $(FLOW_RESULTS)/1_2_yosys.sdc

LAYPNR := $(shell command -v laypnr)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  -o $(abspath $(NETLIST)) -o $(abspath $(NETLIST_SDC)) -o $(NETLIST) -o $(NETLIST_SDC)

# SYNTHESIS
# gatesyn writes the netlist where the flow expects its own synthesis, so the flow starts
# at the floorplan. Later stages of an older netlist are removed.
.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(wildcard rtl/*.sv) constraints/cfu_func.sdc tools/synth.tcl
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	gatesyn --run-record $(FLOW_REPORTS)/synth_run.json tools/synth.tcl \
	  $(LANES) $(NETLIST) $(FLOW_REPORTS) $(FLOW_OBJECTS)/synth_stages $(THREADS) \
	  > $(FLOW_REPORTS)/synth.log 2>&1; status=$$?; tail -8 $(FLOW_REPORTS)/synth.log; exit $$status
	cp constraints/cfu_func.sdc $(NETLIST_SDC)
	python3 flow/outline.py $(NETLIST) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --report | tee $(FLOW_REPORTS)/outline.txt

# LAYOUT
# The stages of OpenROAD-flow-scripts, run by laypnr.
.PHONY: floorplan place place_repair_timing cts route finish
floorplan place place_repair_timing cts route finish: $(NETLIST)
	$(ORFS) $@

# EQUIVALENCE
# The synthesized netlist against the RTL, in functional mode (scan_en low) with both
# clocks. eqcheck refuses links and inputs in its own folder, so the job runs in the real
# folder with its inputs one folder below.
EQ_DIR = $(realpath $(FLOW_OBJECTS))/eqcheck
EQ_LIBS = $(foreach lib,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: eqcheck
eqcheck: $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top cfu -G LANES=$(LANES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/in/findings.txt $(sort $(wildcard rtl/*.sv))
	cp $(NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(FLOW_OBJECTS)/synth_stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)
