SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

# DESIGN
# DESIGN=cfu_lanes4 selects the four-lane derivative, with its own top file, flow
# configuration and build folder, for every target below. Its top fixes LANES at 4.
DESIGN ?= cfu
ifeq ($(DESIGN),cfu)
  BUILD_DIR = build
else ifeq ($(DESIGN),cfu_lanes4)
  override LANES := 4
  BUILD_DIR = build/lanes4
  OWN_KEY = cfu_lanes4_
  DESIGN_TOP_FILE = rtl/lanes4/cfu_lanes4.sv
  FLOW_CONFIG = flow/lanes4/config.mk
  FLOORPLAN_RULES = --config $(FLOW_CONFIG) --pin-order flow/lanes4/pin_order.cfg --pair-order 0,4,1,5,2,6,3,7
else
  $(error DESIGN is cfu or cfu_lanes4, not $(DESIGN))
endif
DESIGN_NAME = $(DESIGN)
FLOW_WORK ?= $(BUILD_DIR)/flow
VIEWS_DIR ?= $(BUILD_DIR)/views

# The equivalence check proves the final netlist with its flop copies merged back.
COPIES_DIR = $(BUILD_DIR)/copies$(if $(filter halt_on_error,$(FINAL)),/halt_on_error)
EQ_NETLIST ?= $(COPIES_DIR)/merged.v

# FINAL LAYOUT
# The metal-only change halt_on_error on release 1.3's routed layout gives the final
# layout, which sign-off, the hand-off views and the own checks read, with the change's
# sign-off configuration and its patched RTL. FINAL=release takes release 1.3's layout
# itself, the flow's ECO stage with its power recovery, with the block's own
# configuration and the frozen RTL.
FINAL ?= halt_on_error
HALT_DIR = $(BUILD_DIR)/halt_on_error
HALT_SRC = $(HALT_DIR)/src
HALT_PATCHES = $(sort $(wildcard eco/halt_on_error/*.patch))
HALT_NETLIST = $(HALT_DIR)/synth/1_2_yosys.v
HALT_VARIANT = $(FLOW_VARIANT)_halt_on_error
ifeq ($(FINAL),halt_on_error)
  FINAL_VARIANT = $(HALT_VARIANT)
  FINAL_KEY = $(DESIGN_NAME)_halt_on_error_
  SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_halt_on_error.toml
  EQ_RTL_ROOT = $(HALT_SRC)
  EQ_STAGES = $(HALT_DIR)/synth/stages
  EQ_RENAME = $(FINAL_RESULTS)/halt_on_error_registers.txt
else ifeq ($(FINAL),release)
  FINAL_VARIANT = $(ECO_VARIANT)
  FINAL_KEY = $(OWN_KEY)
  SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
else
  $(error FINAL is halt_on_error or release, not $(FINAL))
endif
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(FINAL_VARIANT)
FINAL_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(FINAL_VARIANT)
FINAL_DEF = $(FINAL_RESULTS)/6_final.def
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef

include tools/tools.mk

PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: help ci lanes4-top model cases unit latency reset-sim bench-lanes4 stream-compare signoff-ci early floorplan-check signoff signoff-lanes4 clean

help:
	@echo "make ci            the checks that CI runs (see README)"
	@echo "DESIGN=cfu_lanes4  any target on the four-lane derivative, in build/lanes4"
	@echo "make model         reference model self-tests"
	@echo "make cases         regenerate tests/cases and require no change"
	@echo "make lanes4-top    write the four-lane top from rtl/cfu.sv again and require no change"
	@echo "make unit          FP unit, store and engine unit benches"
	@echo "make latency       row latency, column turnaround and write-once check"
	@echo "make reset-sim     four-state reset simulation"
	@echo "make bench-lanes4  testbench runs at LANES = 4, bit-exact, with the tile time"
	@echo "make stream-compare CANDIDATE_RTL=DIR   issue, write and output streams of a changed rtl/ against rtl/"
	@echo "make signoff-ci    sign-off lock, design, bench, mutants and coverage checks"
	@echo "make synth | floorplan | place | cts | route | finish"
	@echo "make eco           power recovery and repair on the routed design, the final layout"
	@echo "make equivalence   final netlist with its flop copies merged back against its RTL (EQ_NETLIST for another)"
	@echo "make copies-equivalence   final netlist against the one with the copies merged back"
	@echo "make equivalence-synth   synthesized netlist against the RTL"
	@echo "make rtl-unchanged   eight-lane netlist and equivalence against the RTL freeze"
	@echo "make revision-port-equivalence   rtl/ against release 1.2's patched RTL, the revision taken from a port"
	@echo "make early         sign-off constraint and tap checks on the placed design"
	@echo "make floorplan-check   floorplan and scan rules on the placed design"
	@echo "make spare-check | spare-check-final   spare cells of the placed and final layouts against their record"
	@echo "make spare-check-faults   the spare check on five edited copies of the placed DEF, each of which must fail"
	@echo "make route-check   router violations and slack of the routed and final layouts"
	@echo "make stage-slack | fanout | vt-share | scan-shift | floorplan-final   own checks on the final layout"
	@echo "make abstract-compare REFERENCE_VIEWS=DIR   LEF and pin table against a release's views"
	@echo "make views         GDS, LEF, Liberty, netlist, SPEF, SDC and pin table for the top"
	@echo "make picture       doc/img/cfu_layout.png from the final layout, cells coloured by unit"
	@echo "make signoff       the final layout, the whole sign-off run and the own checks"
	@echo "make signoff-lanes4   the same for the four-lane derivative cfu_lanes4"
	@echo "make trial-top     two blocks from the views in a trial top: layout, checks, timing, picture"
	@echo "TOP_DESIGN=cfu_mixed   the trial top with one cfu and one cfu_lanes4"

# MODEL AND CASES
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases

# FOUR-LANE TOP
# rtl/lanes4/cfu_lanes4.sv is written from rtl/cfu.sv. CI writes it again and requires no
# change.
lanes4-top:
	$(PYTHON) scripts/lanes4_top.py rtl/cfu.sv rtl/lanes4/cfu_lanes4.sv
	git diff --exit-code --stat rtl/lanes4

# OWN BENCHES
unit:
	BUILD=build/unit-fp tests/unit/fp/run.sh
	BUILD=build/unit-store tests/unit/store/run.sh
	BUILD=build/unit-engine tests/unit/engine/run.sh

# On the four-lane derivative the latency check feeds whole tiles through its tile-in port.
ifeq ($(DESIGN),cfu)
latency:
	BUILD=build/latency tests/latency/run.sh

reset-sim:
	BUILD_DIR=build/reset-sim tools/reset_sim.sh
else
latency:
	TOP=$(DESIGN) BUILD_DIR=$(BUILD_DIR)/latency tests/latency/run.sh

reset-sim:
	TOP=$(DESIGN) BUILD_DIR=$(BUILD_DIR)/reset-sim tools/reset_sim.sh
endif

# cfu with LANES = 4 given by a configuration. The four-lane top cfu_lanes4 has its own
# sign-off bench (make signoff-ci DESIGN=cfu_lanes4).
bench-lanes4:
	LANES=4 BUILD_DIR=build/bench-lanes4 tools/bench_lanes.sh

# A changed copy of rtl/ (a mutant, say) against rtl/ on every run of the design's sign-off
# bench: read issues, macro writes and tile-out beats must match cycle by cycle.
CANDIDATE_RTL ?=
stream-compare:
	TOP=$(DESIGN_NAME) CANDIDATE_RTL=$(CANDIDATE_RTL) BUILD_DIR=$(BUILD_DIR)/stream-compare tools/stream_compare.sh

# SIGN-OFF
signoff-ci:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff-ci

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff-early

# A derivative names its own configuration, pin order and macro pair order.
floorplan-check: $(PLACED_DEF)
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --def $(PLACED_DEF) \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --netlist $(NETLIST)$(if $(FLOORPLAN_RULES), $(FLOORPLAN_RULES))

$(PLACED_DEF):
	$(MAKE) place

# FINAL LAYOUT
# The change's spare flop is on no chain, so the release's chain table serves both.
ifeq ($(FINAL),halt_on_error)
$(FINAL_DEF): $(ECO_RESULTS)/6_final.odb
	$(MAKE) halt-on-error

$(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.odb: $(FINAL_DEF)
else
$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb
	$(MAKE) eco
endif

FINAL_CHAINS = $(FLOW_RESULTS)/scan_chains.tsv

$(ECO_RESULTS)/6_final.odb:
	$(MAKE) eco

# OWN CHECKS ON THE FINAL LAYOUT
# A failing check passes CI only while signoff/pending lists it. Per-stage slack reads the
# routed parasitics with propagated clocks.
.PHONY: stage-slack fanout vt-share scan-shift floorplan-final own-checks
stage-slack: $(FINAL_DEF)
	STAGE_DEF=$(FINAL_DEF) STAGE_SPEF=$(FINAL_SPEF) scripts/listed.sh $(FINAL_KEY)stage_slack $(OPENROAD) -exit -no_init -threads 4 scripts/stage_slack.tcl

fanout: $(FINAL_DEF)
	scripts/listed.sh $(FINAL_KEY)fanout $(OPENROAD) -exit -no_init -python scripts/fanout_check.py --def $(FINAL_DEF)

vt-share: $(FINAL_DEF)
	scripts/listed.sh $(FINAL_KEY)vt_share $(PYTHON) scripts/vt_share.py --def $(FINAL_DEF)

scan-shift: $(FINAL_DEF)
	BUILD=$(BUILD_DIR)/scan_shift TOP=$(DESIGN_NAME) THREADS=4 scripts/listed.sh $(FINAL_KEY)scan_shift scripts/scan_shift/run.sh $(FINAL_DEF) $(FINAL_CHAINS)

# The final layout and its chains are held to the placed design's floorplan rules.
floorplan-final: $(FINAL_DEF)
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --def $(FINAL_DEF) \
	  --chains $(FINAL_CHAINS) --netlist $(NETLIST)$(if $(FLOORPLAN_RULES), $(FLOORPLAN_RULES))$(if $(SPARE_CHANGE), --change $(SPARE_CHANGE))

own-checks: stage-slack fanout vt-share scan-shift floorplan-final spare-check-final

# ROUTED DESIGN
# Router violations or negative slack fail CI unless signoff/pending lists them, in the
# routing stage and again after the ECO stage.
.PHONY: route-check macro-clock-slew
route-check: $(FINAL_DEF)
	scripts/listed.sh $(OWN_KEY)route_check $(PYTHON) scripts/route_check.py $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_REPORTS)/6_finish.rpt
	scripts/listed.sh $(OWN_KEY)route_check $(PYTHON) scripts/route_check.py $(ECO_REPORTS)/eco_drc.rpt $(ECO_REPORTS)/6_finish.rpt
ifeq ($(FINAL),halt_on_error)
	scripts/listed.sh $(FINAL_KEY)route_check $(PYTHON) scripts/route_check.py $(FINAL_REPORTS)/halt_on_error_drc.rpt $(FINAL_REPORTS)/6_finish.rpt
endif

macro-clock-slew: $(FINAL_DEF)
	scripts/listed.sh $(FINAL_KEY)macro_clock_slew $(PYTHON) scripts/macro_clock_slew.py $(FINAL_DEF)

# FLOP COPIES
# The final netlist with every flop copy merged back into its original, after a check that
# each copy's clock and scan enable come from its original's source. The equivalence check
# proves it equal to the RTL, and an open sequential check proves the final netlist equal
# to it, with the macros and clock gates cut out alike and scan_en held low.
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
CELL_LIBS = $(foreach vt,LVT RVT,$(foreach lib,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

$(COPIES_DIR)/merged.v: $(FINAL_NETLIST) scripts/merge_copies.py
	mkdir -p $(@D)
	$(PYTHON) scripts/merge_copies.py $< $@

.PHONY: copies-equivalence
copies-equivalence: $(COPIES_DIR)/merged.v
	scripts/copies_equivalence.sh $(FINAL_NETLIST) $< $(COPIES_DIR)/miter $(CELL_LIBS)

# HAND-OFF VIEWS
# The views of the final layout, written to VIEWS_DIR and checked against its DEF. Every
# file, Liberty library and cell and LEF macro is named after the design. The
# timing models read each mode's constraints without the driving cells, because the model
# writer counts the clock port's driver into every arc. The hand-off constraints are the
# project's with the port delays resolved on this layout, and the check requires the same
# port times from both at each corner.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: views
views: views-abstract views-models views-compare
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(PYTHON) scripts/check_views.py --design $(DESIGN_NAME) --def $(FINAL_DEF) --source $(VIEW_SOURCE) \
	  --tech-lef $(TECH_LEF) --views $(VIEWS_DIR)

$(VIEWS_DIR)/model/$(DESIGN_NAME)_%.sdc: constraints/cfu_%.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: views-ports-%-ss views-ports-%-ff
	$(PYTHON) scripts/handoff_sdc.py --design $(DESIGN_NAME) --mode $* --constraints constraints/cfu_$*.sdc \
	  --source $(VIEW_SOURCE) --sessions $(VIEWS_DIR)/model -o $@

# ABSTRACT AGAINST A RELEASE
# The top takes a new layout of the block unchanged only if the LEF and the pin table
# equal the release's. REFERENCE_VIEWS names a views folder built at the release's
# commit; the LEF's generator comment is left out of the compare.
REFERENCE_VIEWS ?=

.PHONY: abstract-compare
abstract-compare:
	test -n "$(REFERENCE_VIEWS)" || { echo "abstract-compare needs REFERENCE_VIEWS"; exit 1; }
	test -s $(REFERENCE_VIEWS)/$(DESIGN_NAME).lef && test -s $(VIEWS_DIR)/$(DESIGN_NAME).lef
	diff <(grep -v '^#' $(REFERENCE_VIEWS)/$(DESIGN_NAME).lef) <(grep -v '^#' $(VIEWS_DIR)/$(DESIGN_NAME).lef) > /dev/null \
	  || { echo "$(DESIGN_NAME).lef differs from $(REFERENCE_VIEWS)"; exit 1; }
	cmp $(REFERENCE_VIEWS)/$(DESIGN_NAME)_pins.csv $(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv
	echo "$(DESIGN_NAME): LEF ($$(grep -c '^  PIN ' $(VIEWS_DIR)/$(DESIGN_NAME).lef) pins, $$(grep '^  SIZE' $(VIEWS_DIR)/$(DESIGN_NAME).lef)) and pin table equal to $(REFERENCE_VIEWS)"

# LAYOUT PICTURE
# The picture needs a font database, which KLayout has in -z mode but not in -zz.
PICTURE ?= doc/img/$(DESIGN_NAME)_layout.png
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

.PHONY: picture
picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/picture.py \
	  -rd def_file=$(FINAL_DEF) -rd png_file=$(PICTURE) -rd lef_files="$(PICTURE_LEFS)"

# SIGN-OFF RUN
# On the four-lane derivative the own checks take keys of its own in signoff/pending
# (cfu_lanes4_stage_slack, for example), and its views go to build/lanes4/views.
# The layout is rebuilt to its final DEF and GDS, then the whole run (about 36 GB and
# half an hour on this block) and the own checks follow. Every part runs even when an
# earlier one fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, after a change
# that moves them.
SIGNOFF_ARGS ?=

# The change's sign-off reads its patched copies and their synthesis as well.
signoff: $(FINAL_DEF) $(if $(filter halt_on_error,$(FINAL)),halt-on-error-synth)
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))) || status=1; \
	  $(MAKE) -k route-check macro-clock-slew floorplan-check spare-check own-checks equivalence copies-equivalence views \
	    $(if $(filter halt_on_error,$(FINAL)),spare-check-change-fault halt-on-error-reset-sim change-timing mask-list) || status=1; \
	  exit $$status

signoff-lanes4:
	$(MAKE) signoff DESIGN=cfu_lanes4

# TRIAL TOP
# Two blocks side by side from the hand-off views alone, laid out, checked, timed at SS
# and FF with the models and flat with the blocks' netlists and parasitics, and drawn. It
# runs outside CI. TOP_DESIGN=cfu_pair holds two cfu blocks, and TOP_DESIGN=cfu_mixed a
# cfu block west of a cfu_lanes4 block, whose views it takes from TOP_EAST_VIEWS. Both
# tops take the constraints of constraints/cfu_pair.sdc, which name the ports by side.
# TOP_VIEWS names another views folder for cfu, and the view variables other file names.
# The east block's side pins are fed over the gap between the blocks, as the integration
# notes recommend. TOP_SIDE_FEED=west feeds them from the top's west edge instead, which
# misses the port budgets by up to 355 ps (run 015), and needs a TOP_OUT and TOP_PICTURE
# of its own.
TOP_DESIGN ?= cfu_pair
TOP_VIEWS ?= build/views
ifeq ($(TOP_DESIGN),cfu_pair)
  TOP_EAST = cfu
  TOP_EAST_VIEWS ?= $(TOP_VIEWS)
  TOP_OUT ?= build/top
else ifeq ($(TOP_DESIGN),cfu_mixed)
  TOP_EAST = cfu_lanes4
  TOP_EAST_VIEWS ?= build/lanes4/views
  TOP_OUT ?= build/top-mixed
else
  $(error TOP_DESIGN is cfu_pair or cfu_mixed, not $(TOP_DESIGN))
endif
TOP_LEF ?= $(sort $(TOP_VIEWS)/cfu.lef $(TOP_EAST_VIEWS)/$(TOP_EAST).lef)
TOP_SS_LIB ?= $(sort $(TOP_VIEWS)/cfu_func_ss.lib $(TOP_EAST_VIEWS)/$(TOP_EAST)_func_ss.lib)
TOP_FF_LIB ?= $(sort $(TOP_VIEWS)/cfu_func_ff.lib $(TOP_EAST_VIEWS)/$(TOP_EAST)_func_ff.lib)
TOP_BLOCK_NETLIST ?= $(sort $(TOP_VIEWS)/cfu.v $(TOP_EAST_VIEWS)/$(TOP_EAST).v)
TOP_WEST_SPEF ?= $(TOP_VIEWS)/cfu.spef
TOP_EAST_SPEF ?= $(TOP_EAST_VIEWS)/$(TOP_EAST).spef
TOP_THREADS ?= 4
TOP_SIDE_FEED ?= gap
TOP_PICTURE ?= doc/img/$(TOP_DESIGN).png
TOP_ENV = TOP_DESIGN=$(TOP_DESIGN) TOP_LEF="$(abspath $(TOP_LEF))" TOP_NETLIST=$(abspath flow/top/$(TOP_DESIGN).v) \
  TOP_SDC=$(abspath constraints/cfu_pair.sdc) TOP_OUT=$(abspath $(TOP_OUT)) TOP_SIDE_FEED=$(TOP_SIDE_FEED) \
  TOP_BLOCK_NETLIST="$(abspath $(TOP_BLOCK_NETLIST))" TOP_WEST_SPEF=$(abspath $(TOP_WEST_SPEF)) \
  TOP_EAST_SPEF=$(abspath $(TOP_EAST_SPEF))

include tools/top.mk

.PHONY: trial-top top-drc top-picture
trial-top: top-layout top-checks top-drc top-timing-ss top-timing-ff top-flat-ss top-flat-ff top-picture

top-drc: $(TOP_OUT)/$(TOP_DESIGN).def
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP_OUT)/drc.log flow/top/drc_check.tcl > /dev/null
	grep -h FLW-0075 $(TOP_OUT)/drc.log

top-picture: $(TOP_OUT)/$(TOP_DESIGN).def
	$(TOP_ENV) TOP_PICTURE=$(abspath $(TOP_PICTURE)) TOP_PICTURE_DETAIL=$(abspath $(TOP_PICTURE:.png=_detail.png)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/top/picture.tcl > $(TOP_OUT)/picture.log 2>&1

# EIGHT LANES UNCHANGED
# The current RTL synthesized at LANES = 8 must give the netlist of the RTL freeze byte for
# byte, and that netlist must be proved equal to the current RTL. FROZEN_NETLIST names a
# kept copy of it, otherwise the frozen RTL is synthesized from its commit.
.PHONY: rtl-unchanged
rtl-unchanged:
	THREADS=$(THREADS) scripts/rtl_unchanged.sh

# In CI the check synthesizes into cfu's own flow folder, so the flow goes on from that
# netlist. A netlist with the frozen hash is the frozen netlist, so the proof reads it.
.PHONY: rtl-unchanged-ci
rtl-unchanged-ci:
	THREADS=$(THREADS) UNCHANGED_WORK=$(FLOW_WORK) FROZEN_NETLIST=$(NETLIST) scripts/rtl_unchanged.sh

# METAL-ONLY CHANGE HALT_ON_ERROR
# The change's patches in eco/halt_on_error apply to copies of rtl/, tb/, model/, tests/,
# the constraints and the synthesis script under HALT_DIR. The copies are refreshed by
# content and keep their times when unchanged, so a stage that reads them is redone only
# when a patch or a source changes.
# rtl/ and release 1.3's layout stay as they are. Each call patches a folder of its own,
# since both CI sequences refresh the copies.
.PHONY: halt-on-error-src
halt-on-error-src:
	mkdir -p $(HALT_SRC)
	fresh=$$(mktemp -d $(HALT_DIR)/fresh.XXXXXX) && mkdir $$fresh/tools && \
	  cp -r rtl tb model tests constraints $$fresh/ && cp tools/synth.tcl $$fresh/tools/ && \
	  for patch in $(HALT_PATCHES); do patch -s -p1 -d $$fresh < $$patch || exit 1; done && \
	  rsync -rlp --checksum --delete $$fresh/ $(HALT_SRC)/ && rm -rf $$fresh

# The change's configuration, on the patched RTL, testbench and model, and its frozen
# check with the change's targets on the changed layout.
.PHONY: signoff-ci-halt-on-error frozen
signoff-ci-halt-on-error: halt-on-error-src
	signoff run signoff/$(DESIGN_NAME)_halt_on_error.toml --only lock,design,bench --out $(BUILD_DIR)/signoff-ci-halt-on-error

# Setup at SS and hold at FF through every net that the change made, with sign-off's
# parasitics of the changed layout, into HALT_DIR/timing_SS.txt and timing_FF.txt
CHANGE_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN_NAME)_halt_on_error/parasitics

.PHONY: change-timing
change-timing: $(FINAL_DEF)
	mkdir -p $(HALT_DIR)
	for corner in SS FF; do \
	  CHANGE_DEF=$(FINAL_DEF) CHANGE_SPEF=$(CHANGE_SPEF_DIR)/$$corner.spef CHANGE_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init scripts/change_timing.tcl > $(HALT_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -5 $(HALT_DIR)/timing_$$corner.log; exit 1; }; \
	  sed -n '/^layout /,/^Startpoint/p' $(HALT_DIR)/timing_$$corner.log | grep -v '^Startpoint\|^\[WARNING'; \
	done

# The GDS layers whose shapes differ from release 1.3's GDS, for the list of masks that
# the change makes anew, into HALT_DIR/gds_layers.txt
.PHONY: mask-list
mask-list: $(FINAL_DEF)
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.gds --top $(DESIGN_NAME) \
	  --layer-names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(HALT_DIR)/gds_layers.txt
	grep -v ": equal$$" $(HALT_DIR)/gds_layers.txt

# The four-state reset simulation on the patched RTL
.PHONY: halt-on-error-reset-sim
halt-on-error-reset-sim: halt-on-error-src
	TOP=$(DESIGN_NAME) SOURCE_ROOT=$(HALT_SRC) BUILD_DIR=$(HALT_DIR)/reset-sim tools/reset_sim.sh

frozen: $(FINAL_DEF)
	signoff run signoff/$(DESIGN_NAME)_halt_on_error.toml --only frozen --out $(BUILD_DIR)/signoff-frozen

# REVISION AS A PORT
# rtl/ against release 1.2's RTL, whose ECO patches make applies at that commit. In copies
# of both, ID bits 7:4 come from a new input port in place of the constant or the tie
# cells, and the two synthesized netlists must be proved equal. The file compare of the
# two RTL folders is written beside them.
RELEASE_1_2 = cdf16f2
REVISION_PORT_DIR = $(BUILD_DIR)/revision-port

.PHONY: revision-port-equivalence
revision-port-equivalence:
	rm -rf $(REVISION_PORT_DIR) && mkdir -p $(REVISION_PORT_DIR)/release
	git archive $(RELEASE_1_2) | tar -x -C $(REVISION_PORT_DIR)/release
	$(MAKE) --no-print-directory -C $(REVISION_PORT_DIR)/release min-pivot-src DESIGN=cfu > $(REVISION_PORT_DIR)/release.log
	diff -r $(REVISION_PORT_DIR)/release/build/min_pivot/src/rtl rtl > $(REVISION_PORT_DIR)/rtl.diff; test $$? -le 1
	$(PYTHON) scripts/revision_port.py $(REVISION_PORT_DIR)/release/build/min_pivot/src/rtl $(REVISION_PORT_DIR)/reference
	$(PYTHON) scripts/revision_port.py rtl $(REVISION_PORT_DIR)/candidate
	TOP=$(DESIGN_NAME) THREADS=$(THREADS) REFERENCE_RTL=$(REVISION_PORT_DIR)/reference \
	  CANDIDATE_RTL=$(REVISION_PORT_DIR)/candidate BUILD_DIR=$(REVISION_PORT_DIR)/proof tools/pair_equivalence.sh

# SPARE CELLS
# The spare cells and the revision tie cells of the placed and the final layout against
# the record that the floorplan wrote and the plan's cluster rule.
SPARE_RECORD = $(FLOW_RESULTS)/spare_cells.tsv
SPARE_CHECK = scripts/check_spares.py --record $(SPARE_RECORD) --config $(FLOW_CONFIG)

.PHONY: spare-check spare-check-final spare-check-faults
spare-check: $(PLACED_DEF)
	scripts/listed.sh $(OWN_KEY)spare_check $(OPENROAD) -exit -no_init -python $(SPARE_CHECK) --def $(PLACED_DEF)

# On the changed layout the spares that the change used, and the revision cells, are held
# to the change's record instead.
SPARE_CHANGE = $(if $(filter halt_on_error,$(FINAL)),$(FINAL_RESULTS)/halt_on_error_changes.tsv)

spare-check-final: $(FINAL_DEF)
	scripts/listed.sh $(FINAL_KEY)spare_check $(OPENROAD) -exit -no_init -python $(SPARE_CHECK) --def $(FINAL_DEF)$(if $(SPARE_CHANGE), --change $(SPARE_CHANGE))

# The same check with a copy of the change's record that leaves out the first spare the
# change used must fail on that spare.
SPARE_FAULT_DIR = $(HALT_DIR)/spare_fault

.PHONY: spare-check-change-fault
spare-check-change-fault: $(FINAL_DEF)
	test -n "$(SPARE_CHANGE)" && test -s $(SPARE_CHANGE)
	mkdir -p $(SPARE_FAULT_DIR)
	spare=$$(awk -F'\t' 'NR > 1 && $$1 ~ /^spare_c/ {print $$1; exit}' $(SPARE_CHANGE)); \
	  awk -F'\t' -v spare=$$spare '$$1 != spare' $(SPARE_CHANGE) > $(SPARE_FAULT_DIR)/changes.tsv; \
	  if $(OPENROAD) -exit -no_init -python $(SPARE_CHECK) --def $(FINAL_DEF) --change $(SPARE_FAULT_DIR)/changes.tsv \
	    > $(SPARE_FAULT_DIR)/check.log 2>&1; then echo "spare check passed without $$spare in the change record"; exit 1; fi; \
	  grep "^FAIL: $$spare/" $(SPARE_FAULT_DIR)/check.log | head -3; \
	  grep -q "^FAIL: $$spare/" $(SPARE_FAULT_DIR)/check.log && echo "spare check fails on $$spare, left out of the change record"

# A spare removed, one moved, an input and a supply pin left open and a revision pair
# pulled apart, in copies of the placed DEF
spare-check-faults: $(PLACED_DEF)
	$(PYTHON) scripts/spare_faults.py --def $(PLACED_DEF) --work $(BUILD_DIR)/spare_faults --openroad $(OPENROAD) \
	  --record $(SPARE_RECORD) --config $(FLOW_CONFIG)

# RELEASE LAYOUT EQUIVALENCE
# Release 1.3's final netlist against the frozen RTL, beside the changed layout's proof.
.PHONY: release-equivalence
release-equivalence:
	$(MAKE) --no-print-directory FINAL=release equivalence copies-equivalence

# CONTINUOUS INTEGRATION
# Two sequences run side by side, each in its own build folders: cfu at THREADS through
# release 1.3's layout, the change halt_on_error on it and the checks of both layouts,
# its eight-lane netlist held to the RTL freeze; and at LANES4_THREADS the four-lane
# derivative through placement and its early sign-off check, then cfu's model, unit
# benches, latency check, reset simulations and the change's sign-off bench check,
# which need no layout.
LANES4_THREADS ?= 6
CI_CFU = signoff-ci rtl-unchanged-ci finish eco halt-on-error ci-cfu-checks
CI_CFU_CHECKS = route-check macro-clock-slew equivalence copies-equivalence release-equivalence frozen early \
  floorplan-check spare-check own-checks spare-check-change-fault
CI_LANES4 = latency reset-sim signoff-ci place early floorplan-check spare-check
CI_CFU_SOURCES = lanes4-top model cases halt-on-error-src
CI_CFU_BENCHES = unit latency reset-sim halt-on-error-reset-sim bench-lanes4 signoff-ci-halt-on-error

# The checks of cfu's layouts read them only, so they run three at a time.
.PHONY: ci-cfu-checks
ci-cfu-checks:
	$(MAKE) -j3 --output-sync=target $(CI_CFU_CHECKS)

.PHONY: ci-cfu ci-lanes4
ci:
	$(MAKE) -j2 ci-cfu ci-lanes4

# Each target runs on its own and prints its time, so that the CI log shows where the
# time goes.
CI_TIMED = for target in $(1); do start=$$(date +%s); $(MAKE) -j1 $(2) $$target || exit 1; \
  echo "ci time: $$target$(if $(2), ($(strip $(2))),) $$(( $$(date +%s) - start )) s"; done

ci-cfu:
	$(call CI_TIMED,$(CI_CFU),)

# The case files are written again first, before any bench or copy reads them.
ci-lanes4:
	$(call CI_TIMED,$(CI_CFU_SOURCES),)
	$(call CI_TIMED,$(CI_LANES4),DESIGN=cfu_lanes4 THREADS=$(LANES4_THREADS))
	$(call CI_TIMED,$(CI_CFU_BENCHES),THREADS=$(LANES4_THREADS))

clean:
	rm -rf build/*
