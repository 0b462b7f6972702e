# The settings and hook scripts of cfu, one folder up, serve the derivative too. The
# hooks source each other from DESIGN_DIR, so it names that folder as well.
FLOW_DIR := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))))
export DESIGN_DIR := $(FLOW_DIR)
include $(dir $(DESIGN_CONFIG))../config.mk

export DESIGN_NAME = cfu_lanes4
export DESIGN_NICKNAME = cfu_lanes4

# SYNTHESIS
export VERILOG_FILES += $(PROJECT_DIR)/rtl/lanes4/cfu_lanes4.sv

# FLOORPLAN
# The outline is fixed since the derivative's RTL freeze. flow/outline.py derived it from
# the frozen netlist (65,439 cells, 9,552.4 um2): a 4:1 die whose core holds the cells and
# the macros at 62%, with 13.74 um channels.
export DIE_AREA = 0.000 0.000 381.780 95.445
export CORE_AREA = 2.160 4.050 379.620 92.880

# Lane b reads the banks of column classes b and b+4, so their pairs sit side by side.
export MACRO_PAIR_ORDER = 0 4 1 5 2 6 3 7
export PIN_ORDER = $(dir $(DESIGN_CONFIG))pin_order.cfg

# The die's west edge below the macro row and its halo is 48.9 um long. The 118 west pins
# need 45.3 um at 0.384 um, more than the 42.8 um above the core's bottom edge, so they
# start 1 um above the die's.
export PIN_LOGIC_BOTTOM = 1.0

# PLACEMENT
# The centre's units are held between lanes 1 and 2 through global placement, and the
# even half of the write data gets a copy in each half of the strip (run 023).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))regions.tcl
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))global_placed.tcl
export FLOP_COPY_HALVES = u_engine.u_writeback.even_hold?*

# CLOCK TREE
export MACRO_GATE_DRIVER = BUFx12_ASAP7_75t_L
