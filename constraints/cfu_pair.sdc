# CLOCKS
# Each block has its own clock ports, as each gets a leaf of the chip's trees, and its
# own clocks, so that its budgets count from its own registers.
foreach side {west east} {
  create_clock -name ${side}_clk -period 833 [get_ports ${side}_clk]
  create_clock -name ${side}_cfg_clk -period 4000 [get_ports ${side}_cfg_clk]
  set_clock_uncertainty -setup 25 [get_clocks ${side}_clk]
  set_clock_uncertainty -setup 120 [get_clocks ${side}_cfg_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

# DRIVERS AND LOADS
# The clock ports are left undriven, since the chip's own tree will drive them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The block models already hold the block's cell derates, so only flat timing (TOP_FLAT)
# derates the blocks' cells here, and the macros twice as much, as in the block.
set flat [info exists ::env(TOP_FLAT)]
if {$flat} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# BUDGET REFERENCE
# The block's budgets count from the mean clock arrival at its registers. Flat, the
# sign-off command's helper finds a register of the block at that mean. A model gives
# that arrival only as its earliest and latest clock tree path behind the clock pin, so
# with the models the top counts from the block's clock pin plus midway between the two,
# taken before any wire is read.
proc block_insertion {clock} {
  with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
    error "no clock tree path of the block model behind $clock"
  }
  expr {($early + $late) / 2}
}

if {$flat} {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
}
foreach side {west east} {
  foreach pin {clk cfg_clk} {
    set clock ${side}_$pin
    if {$flat} {
      set reference($clock) [list $clock [dict get [at_mean_arrival $clock] -reference_pin] 0]
    } else {
      set insertion($clock) [block_insertion $clock]
      set reference($clock) [list $clock [get_pins u_$side/$pin] $insertion($clock)]
    }
  }
}

proc input_budget {clock pin insertion budget ports} {
  set_input_delay -clock $clock -reference_pin $pin -max [expr {$budget + $insertion}] $ports
  set_input_delay -clock $clock -reference_pin $pin -min $insertion $ports
}

proc output_budget {clock pin insertion budget ports} {
  set_output_delay -clock $clock -reference_pin $pin -max [expr {$budget - $insertion}] $ports
  set_output_delay -clock $clock -reference_pin $pin -min [expr {-$insertion}] $ports
}

# PORT BUDGETS
# The references follow each block's clock pin, so the top's clock wires enter the
# budgets only through their slew and derates.
foreach side {west east} {
  set core $reference(${side}_clk)
  set cfg $reference(${side}_cfg_clk)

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
