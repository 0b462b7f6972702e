include = "signoff/cfu.limits.toml"
design = "designs/cfu_halt_on_error.json"
patience = 3

[files]
synth = "build/halt_on_error/synth/1_2_yosys.v"
def = "build/flow/results/asap7/cfu/base_halt_on_error/6_final.def"
gds = "build/flow/results/asap7/cfu/base_halt_on_error/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfu_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register uses write data above bit 15: the clear names its tile in bits 15:0 and CONTROL has only bits 1:0, and the register map ignores the rest"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_q"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its own three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_q"]
modes = ["func"]
reason = "the configuration reset pin, asserted asynchronously and released through its own three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.stage_q[2]", "u_core_reset_sync.stage_q[2]"]
modes = ["func"]
reason = "each domain's reset state enters a three-flop synchronizer in the other domain, where it clears that domain's half of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q", "u_regs.clear_request_q", "u_regs.enable_q", "u_status.request_q"]
reason = "snapshot acknowledge, clear request, ENABLE and snapshot request are levels or toggles, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_tile_q"]
reason = "the tile number of a clear is held unchanged while the clear request is high, and the core applies it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status.*_s_q", "u_status.live_q"]
reason = "the snapshot registers stay unchanged from the request toggle until the acknowledge returns, and the shadow copies load them only after the request has passed its synchronizer"

# FROZEN RELEASE LAYOUT
# The change starts from release 1.3's routed layout, which make rebuilds from the
# release's scripts. Only wires and vias may change: the same cells in the same places,
# fill included, and the ports, pins, pin order and outline.
[frozen]
start = "build/flow/results/asap7/cfu/base_eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# CHANGE TARGETS
# From the specification, section Metal-only change halt_on_error: spare cells alone take
# the new function, and the router routes only the changed nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# FAULTS IN THE NEW LOGIC
# Sign-off's mutant draw places none in the change's logic, so these bugs are planted in
# the patched copy and each must fail the bench.
[[fault]]
name = "halt_write_wins"
build = "make halt-on-error-src && python3 tests/faults/halt_on_error.py write_wins"
fails = "bench"

[[fault]]
name = "halt_stale_shadow"
build = "make halt-on-error-src && python3 tests/faults/halt_on_error.py stale_halts"
fails = "bench"

[[fault]]
name = "halt_read_zero"
build = "make halt-on-error-src && python3 tests/faults/halt_on_error.py read_zero"
fails = "bench"

# POWER
[power]
workload = "test=workload"

# FLOP COPIES
# The flow's copy stage (flow/flop_copies.tcl) made these copies in run 036, on the RTL of
# revision 2. The next-state compare pairs each register with one flop, so a copy's loads
# read an unpaired register.
[[retimed]]
registers = ["u_engine.g_level1[0].u_node.u_add.stage2_shift[5][0]", "u_engine.u_sequencer.running", "u_engine.u_sequencer.slot_cycle[12]", "u_engine.u_sequencer.stream"]
reason = "the flow copies these registers after global placement to keep every flop within 24 loads; make equivalence proves the final netlist with the copies merged back and make copies-equivalence proves the copies equal to their originals"
