create_clock -name clk -period 833 [get_ports clk]

# Port budgets count from the edge at the registers, so they go on a virtual clock.
create_clock -name clk_ports -period 833
set_clock_uncertainty -setup 25 [all_clocks]

# operands from the lane read mux or the tree wires
set_input_delay 300 -clock clk_ports [get_ports {a* b* en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports {a* b* en}]

# result into the next unit, which takes the same 300 ps at its inputs
set_output_delay 533 -clock clk_ports [get_ports y*]
set_load 2 [get_ports y*]
