kind = "block"
kit = "asap7"
cells = 102000                  # ceiling: twice the 51,000-cell estimate (40% fewer than 85,000)

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 belong to the top's grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0   # every macro taken as enabled

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "tin_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "tout_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "error"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
# Four lanes double the tile time of eight (at most 10,000 cycles).
[[goal]]
figure = "bench_cycles_per_tile"     # FIGURE cycles_per_tile, sustained workload
max = 20000

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"              # 381.780 x 95.445 um, 4:1 at 62% starting utilization
max = 36439
