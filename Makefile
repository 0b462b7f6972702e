SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad

include tools/tools.mk

PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: help ci model cases unit latency reset-sim signoff-ci early floorplan-check signoff clean

help:
	@echo "make ci            the checks that CI runs (see README)"
	@echo "make model         reference model self-tests"
	@echo "make cases         regenerate tests/cases and require no change"
	@echo "make unit          FP unit, store and engine unit benches"
	@echo "make latency       row latency, column turnaround and write-once check"
	@echo "make reset-sim     four-state reset simulation"
	@echo "make signoff-ci    sign-off lock, design and bench checks"
	@echo "make synth | floorplan | place | cts | route | finish"
	@echo "make eqcheck       routed netlist against the RTL (EQ_NETLIST for another)"
	@echo "make eqcheck-synth synthesized netlist against the RTL"
	@echo "make early         sign-off constraint and tap checks on the placed design"
	@echo "make floorplan-check   floorplan and scan rules on the placed design"
	@echo "make route-check   router violations and slack of the routed design"
	@echo "make signoff       the layout rebuilt to GDS and the whole sign-off run"

# MODEL AND CASES
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases

# OWN BENCHES
unit:
	BUILD=build/unit-fp tests/unit/fp/run.sh
	BUILD=build/unit-store tests/unit/store/run.sh
	BUILD=build/unit-engine tests/unit/engine/run.sh

latency:
	BUILD=build/latency tests/latency/run.sh

reset-sim:
	BUILD=build/reset-sim tools/reset_sim.sh

# SIGN-OFF
signoff-ci:
	signoff run signoff/cfu.toml --only lock,design,bench,mutants --out build/signoff-ci

early: $(PLACED_DEF)
	signoff run signoff/cfu.toml --early $(PLACED_DEF) --out build/signoff-early

floorplan-check: $(PLACED_DEF)
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --def $(PLACED_DEF) \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --netlist $(NETLIST)

$(PLACED_DEF):
	$(MAKE) place

# OWN CHECKS ON THE PLACED DESIGN
# A failing check passes CI only while signoff/pending lists it.
.PHONY: stage-slack fanout vt-share scan-shift own-checks
stage-slack: $(PLACED_DEF)
	STAGE_DEF=$(PLACED_DEF) scripts/listed.sh stage_slack $(OPENROAD) -exit -no_init -threads 4 scripts/stage_slack.tcl

fanout: $(PLACED_DEF)
	scripts/listed.sh fanout $(OPENROAD) -exit -no_init -python scripts/fanout_check.py --def $(PLACED_DEF)

vt-share: $(PLACED_DEF)
	scripts/listed.sh vt_share $(PYTHON) scripts/vt_share.py --def $(PLACED_DEF)

scan-shift: $(PLACED_DEF)
	BUILD=build/scan_shift THREADS=4 scripts/listed.sh scan_shift scripts/scan_shift/run.sh $(PLACED_DEF) $(FLOW_RESULTS)/scan_chains.tsv

own-checks: stage-slack fanout vt-share scan-shift

# ROUTED DESIGN
# Router violations or negative slack fail CI unless signoff/pending lists them.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
.PHONY: route-check macro-clock-slew
route-check:
	scripts/listed.sh route_check $(PYTHON) scripts/route_check.py $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_REPORTS)/6_finish.rpt

macro-clock-slew:
	scripts/listed.sh macro_clock_slew $(PYTHON) scripts/macro_clock_slew.py $(FINAL_DEF)

# SIGN-OFF RUN
# The whole run takes about 36 GB and half an hour on this block.
signoff: finish
	signoff run signoff/cfu.toml --out build/signoff/cfu

# CONTINUOUS INTEGRATION
ci: model cases unit latency reset-sim signoff-ci finish route-check macro-clock-slew eqcheck early floorplan-check own-checks

clean:
	rm -rf build/*
