include = "signoff/cfu.limits.toml"
design = "designs/cfu_min_pivot.json"
patience = 3

[files]
synth = "build/min_pivot/synth/1_2_yosys.v"
def = "build/flow/results/asap7/cfu/base_min_pivot/6_final.def"
gds = "build/flow/results/asap7/cfu/base_min_pivot/6_final.gds"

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
reason = "no register uses write data above bit 15: the clear names its tile in bits 15:0 and CONTROL has only bit 0, and the register map ignores the rest"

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
# The ECO starts from the released routed layout, which make rebuilds from the frozen
# scripts. Ports, pins, pin order, outline and the place of every unchanged cell are kept.
[frozen]
start = "build/flow/results/asap7/cfu/base_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The gates that the ECO leaves dead and removes (94), as its record lists them
# (min_pivot.rpt, section Dead gates removed): the old read data and acknowledge cones.
except = [
  "_104998_", "_105000_", "_105006_", "_105008_", "_105009_", "_105010_", "_105011_", "_118791_", "_126664_", "_126666_",
  "_126667_", "_126669_", "_126670_", "_126671_", "_126672_", "_126673_", "_126674_", "_126675_", "_126676_", "_126677_",
  "_126678_", "_126679_", "_126680_", "_126681_", "_126682_", "_126683_", "_126684_", "_126685_", "_126686_", "_126687_",
  "_126688_", "_126689_", "_126690_", "_126691_", "_126692_", "_126693_", "_126694_", "_126695_", "_126696_", "_126697_",
  "_126698_", "_126699_", "_126700_", "_126701_", "_126702_", "_126703_", "_126704_", "_126705_", "_126706_", "_126707_",
  "_126708_", "_126709_", "_126710_", "_126711_", "_126712_", "_126713_", "_126714_", "_126715_", "_126716_", "_126717_",
  "_126718_", "_126719_", "_126720_", "_126721_", "_126722_", "_126723_", "_126724_", "_126725_", "_126726_", "_126727_",
  "_126728_", "_126729_", "_126730_", "_126731_", "_126732_", "_126733_", "_126734_", "_126735_", "_126736_", "_126737_",
  "_126738_", "_126739_", "_126740_", "_126741_", "_126742_", "_126743_", "_126744_", "_126745_", "_126746_", "_126747_",
  "_126748_", "_126749_", "_131375_", "_131376_"
]
reason = "the ECO replaces the read data and acknowledge cones of the register block and removes the gates of the old cones that nothing reads any more"

# ECO TARGETS
# From the estimate in the specification, section Functional ECO min_pivot.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

# POWER
[power]
workload = "test=workload"

# FLOP COPIES
# The flow's copy stage (flow/flop_copies.tcl) made these copies in run 016. The next-state
# compare pairs each register with one flop, so a copy's loads read an unpaired register.
[[retimed]]
registers = ["u_engine.u_accumulator.u_add.stage2_shift[7][4]", "u_engine.u_row_tail.take_odd[1]", "u_engine.u_row_tail.u_rsqrt.idle[17]", "u_engine.u_row_tail.u_subtract.y[52]"]
reason = "the flow copies these registers after global placement to keep every flop within 24 loads; make equivalence proves the final netlist with the copies merged back and make copies-equivalence proves the copies equal to their originals"
