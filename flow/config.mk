export DESIGN_NAME = cfu
export DESIGN_NICKNAME = cfu
export PLATFORM = asap7

# A derivative's configuration in a folder below sets FLOW_DIR to this folder first.
FLOW_DIR ?= $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
ifeq ($(PROJECT_DIR),)
  PROJECT_DIR := .
endif

# LIBRARIES
# LVT gives the flops and clock buffers, and RVT is loaded too. The floorplan's timing
# repair runs before the flow applies DONT_USE_CELLS and already moves cells with slack
# to RVT, flops included. Later repairs are kept to LVT by DONT_USE_CELLS, and the ECO
# stage recovers power on the routed design. The macro has a typical view only, which
# stands in at both corners.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 has no scan twin. The platform assigns this list after us, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/cfu_func.sdc
export CFU_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline is fixed since RTL freeze. flow/outline.py derived it from the frozen
# netlist: a 4:1 die whose core holds the synthesized cells and the macros at 62%.
export DIE_AREA = 0.000 0.000 400.032 100.008
export CORE_AREA = 2.160 4.050 397.872 97.200

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER = $(FLOW_DIR)/pin_order.cfg
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Spare cells go in once the taps and the grid stand, before global placement.
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# CLOCK TREE
# Port budgets count from the mean clock arrival, so the constraints are read again once
# the tree stands, and timing is repaired after that at both corners. The clock trunk
# cost more than it gave against the stock tree (run 005), so it is off.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_TRUNK ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export HOLD_SLACK_MARGIN = 10

# Timing repair after the flop copies keeps the netlist's logic: rebuilt cones and cloned
# gates hang new loads on flops, which took one register from 24 loads to 35 (run 013).
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# ROUTING
# M8 and M9 belong to the grid of the chip.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO
# Combinational cells with more setup slack than the margin move to RVT after routing,
# which saves leakage and brings the pipeline stages' slack closer together.
export POWER_RECOVERY_TCL = $(FLOW_DIR)/power_recovery.tcl
export RECOVERY_MARGIN = 60
