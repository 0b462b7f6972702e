# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds scan_en low. The layout flow sets SCAN_EN_FREE and leaves it free
# instead, so that the scan paths between flops get hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

proc input_budget {clock budget ports} {
  set_input_delay {*}$clock -max $budget $ports
  set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock budget ports} {
  set_output_delay {*}$clock -max $budget $ports
  set_output_delay {*}$clock -min 0 $ports
}

# Tile in
input_budget $core_clock 330 [get_ports {tin_valid tin_data[*]}]
output_budget $core_clock 330 [get_ports tin_ready]

# Tile out
output_budget $core_clock 375 [get_ports {tout_valid tout_data[*]}]
input_budget $core_clock 375 [get_ports tout_ready]

# Status levels
output_budget $core_clock 420 [get_ports {done error}]

# Register port
input_budget $cfg_clock 2200 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
output_budget $cfg_clock 2200 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Chains 0 to 14 hold core flops and chain 15 the configuration flops.
input_budget $core_clock 420 [get_ports scan_en]
input_budget $core_clock 420 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
input_budget $cfg_clock 420 [get_ports {scan_in[15]}]
output_budget $core_clock 420 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
output_budget $cfg_clock 420 [get_ports {scan_out[15]}]

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only the set pins of their reset
# synchronizers. Their delay is bounded to one core period and they have no hold check.
set crossing_bound 833
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Where the layout flow leaves scan_en free, it is given the time that scan shift leaves
# it (3.0 ns before a 10 ns edge), since functional mode holds it low. Its hold check
# into the configuration domain would count between unrelated edges of clk and cfg_clk.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_max_delay 7000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# CROSSINGS
# Every crossing lands on the first stage of a three-flop synchronizer or on registers
# whose source is held stable by a handshake. Each is bounded to one core period, so that a
# level or toggle settles within a cycle of either clock, and has no hold check.

# Configuration to core: core reset state, ENABLE, clear request and snapshot acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins u_status.*_sync.first_q*/D]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins u_status.*_sync.first_q*/D]

# Core to configuration: core reset state and snapshot request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.*_sync.first_q*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs.*_sync.first_q*/D]

# The clear names its tile in clear_tile_q, which stays unchanged while the clear request
# is high, so the core reads it only after the request has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.clear_tile_q*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_regs.clear_tile_q*] -to [get_clocks clk]

# The snapshot registers stay unchanged from the request toggle until the acknowledge
# returns, and the shadow copies load them only after the toggle has passed its synchronizer.
set snapshot [get_cells {u_status.live_q* u_status.*_s_q*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot -to [get_clocks cfg_clk]
set_false_path -hold -from $snapshot -to [get_clocks cfg_clk]
