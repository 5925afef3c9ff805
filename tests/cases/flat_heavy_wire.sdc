# times in ps, loads in fF

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk data_in}]
set_load 4 [get_ports data_out]
set_input_delay -clock core_clk -max 450 [get_ports data_in]
set_input_delay -clock core_clk -min 150 [get_ports data_in]
set_output_delay -clock core_clk -max 450 [get_ports data_out]
set_output_delay -clock core_clk -min 0 [get_ports data_out]
