# TRIAL TOP
# laypnr runs the top's OpenROAD scripts: the layout, the supply and wiring checks, and
# timing with the models and flat, in one session a corner.
LAYPNR_TOP = laypnr -exit -no_init -threads $(TOP_THREADS)

TOP_LAYOUT_SCRIPTS = $(addprefix flow/top/,layout.tcl floorplan.tcl pdn.tcl pins.tcl route.tcl)

$(TOP_OUT)/$(TOP_DESIGN).def: $(TOP_LAYOUT_SCRIPTS) flow/top/$(TOP_DESIGN).v $(TOP_LEF)
	mkdir -p $(TOP_OUT)
	$(TOP_ENV) $(LAYPNR_TOP) -log $(TOP_OUT)/layout.log flow/top/layout.tcl > /dev/null

.PHONY: top-layout top-checks top-timing-ss top-timing-ff top-flat-ss top-flat-ff
top-layout: $(TOP_OUT)/$(TOP_DESIGN).def

top-checks: $(TOP_OUT)/$(TOP_DESIGN).def
	$(TOP_ENV) $(LAYPNR_TOP) -log $(TOP_OUT)/checks.log tools/top_checks.tcl > /dev/null
	grep -h -E 'FLW-00(53|70)|PSM-0040' $(TOP_OUT)/checks.log

top-timing-ss: $(TOP_OUT)/$(TOP_DESIGN).def
	$(TOP_ENV) TOP_CORNER=ss TOP_LIB="$(abspath $(TOP_SS_LIB))" $(LAYPNR_TOP) -log $(TOP_OUT)/timing_ss.log flow/top/timing.tcl > /dev/null
	cat $(TOP_OUT)/timing_ss.rpt

top-timing-ff: $(TOP_OUT)/$(TOP_DESIGN).def
	$(TOP_ENV) TOP_CORNER=ff TOP_LIB="$(abspath $(TOP_FF_LIB))" $(LAYPNR_TOP) -log $(TOP_OUT)/timing_ff.log flow/top/timing.tcl > /dev/null
	cat $(TOP_OUT)/timing_ff.rpt

# Flat timing reads the top's wires that the session with the models extracted.
# STA-3192 means that port nets were timed as lumped loads without their resistance,
# which fails the target. grep's exit 1 (no such line) is the only pass.
top-flat-ss: top-timing-ss
	$(TOP_ENV) TOP_FLAT=1 TOP_CORNER=ss $(LAYPNR_TOP) -log $(TOP_OUT)/timing_flat_ss.log flow/top/flat_timing.tcl > /dev/null
	grep -h FLW-0061 $(TOP_OUT)/timing_flat_ss.log
	cat $(TOP_OUT)/timing_flat_ss.rpt
	grep -h STA-3192 $(TOP_OUT)/timing_flat_ss.log; test $$? -eq 1

top-flat-ff: top-timing-ff
	$(TOP_ENV) TOP_FLAT=1 TOP_CORNER=ff $(LAYPNR_TOP) -log $(TOP_OUT)/timing_flat_ff.log flow/top/flat_timing.tcl > /dev/null
	grep -h FLW-0061 $(TOP_OUT)/timing_flat_ff.log
	cat $(TOP_OUT)/timing_flat_ff.rpt
	grep -h STA-3192 $(TOP_OUT)/timing_flat_ff.log; test $$? -eq 1
