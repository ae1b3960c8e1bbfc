# Small router for the flat timing script (ps, fF)
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_input_delay -clock clk -max 445 [get_ports tbus_in*]
set_input_delay -clock clk -min 150 [get_ports tbus_in*]
set_output_delay -clock clk -max 445 [get_ports {tbus_out* cfg_out}]
set_output_delay -clock clk -min 0 [get_ports {tbus_out* cfg_out}]
