# CLOCKS
# Each block has its own clock ports, as each gets a leaf of the chip's trees.
create_clock -name clk -period 833 [get_ports {west_clk east_clk}]
create_clock -name cfg_clk -period 4000 [get_ports {west_cfg_clk east_cfg_clk}]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

# DRIVERS AND LOADS
# The clock ports are left undriven, since the chip's own tree will drive them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# DERATES
# The block models already hold the block's derates, so only the top's wires are derated.
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BLOCK INSERTION
# The block's budgets count from the mean clock arrival at its registers. The model gives
# that arrival only as its earliest and latest clock tree path behind the clock pin, so
# the top counts from midway between the two. It is taken before any wire is read, at
# the pin's smallest slew.
proc block_insertion {clock} {
  with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
    error "no clock tree path of the block model behind $clock"
  }
  expr {($early + $late) / 2}
}
set core_insertion [block_insertion clk]
set cfg_insertion [block_insertion cfg_clk]

proc input_budget {clock pin insertion budget ports} {
  set_input_delay -clock $clock -reference_pin $pin -max [expr {$budget + $insertion}] $ports
  set_input_delay -clock $clock -reference_pin $pin -min $insertion $ports
}

proc output_budget {clock pin insertion budget ports} {
  set_output_delay -clock $clock -reference_pin $pin -max [expr {$budget - $insertion}] $ports
  set_output_delay -clock $clock -reference_pin $pin -min [expr {-$insertion}] $ports
}

# PORT BUDGETS
# Each block's ports count from its own clock pin, so the top's clock wires do not enter
# the budgets.
foreach side {west east} {
  set core [list clk [get_pins u_$side/clk] $core_insertion]
  set cfg [list cfg_clk [get_pins u_$side/cfg_clk] $cfg_insertion]

  # Tile in
  input_budget {*}$core 330 [get_ports "${side}_tin_valid ${side}_tin_data[*]"]
  output_budget {*}$core 330 [get_ports ${side}_tin_ready]

  # Tile out
  output_budget {*}$core 375 [get_ports "${side}_tout_valid ${side}_tout_data[*]"]
  input_budget {*}$core 375 [get_ports ${side}_tout_ready]

  # Status levels
  output_budget {*}$core 420 [get_ports "${side}_done ${side}_error"]

  # Register port
  input_budget {*}$cfg 2200 [get_ports "${side}_reg_req ${side}_reg_we ${side}_reg_addr[*] ${side}_reg_wdata[*]"]
  output_budget {*}$cfg 2200 [get_ports "${side}_reg_ack ${side}_reg_rdata[*]"]

  # Scan ports, chain 15 on the configuration clock
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core : $cfg}]
    input_budget {*}$clock 420 [get_ports "${side}_scan_in\[$chain\]"]
    output_budget {*}$clock 420 [get_ports "${side}_scan_out\[$chain\]"]
  }
}

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only the blocks' reset synchronizers.
# They keep the block's bound of one core period and have no hold check.
set resets [get_ports {west_rst_n west_cfg_rst_n east_rst_n east_cfg_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
