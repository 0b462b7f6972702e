create_clock -name clk -period 833 [get_ports clk]

# Port budgets count from the edge at the registers, so they go on a virtual clock.
create_clock -name clk_ports -period 833
set_clock_uncertainty -setup 25 [all_clocks]

# x and start come straight from the subtractor's output registers beside the unit
set_input_delay 80 -clock clk_ports [get_ports {start x* rst}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports {start x* rst}]

# r is captured in the pivot registers beside the unit
set_output_delay 100 -clock clk_ports [get_ports {r* done error}]
set_load 2 [get_ports {r* done error}]
