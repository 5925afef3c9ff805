# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# mode
# both clock muxes pass their functional clock and every scan flop takes its data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the scan clock is held low outside shift, so the mux's unselected input carries no edge or data
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The mesh stop sits beyond the memory controller, so its messages arrive through a repeated wire whose
# last stage is taken as a BUFx4. The next repeater and about 40 um of wire load each output by 10 fF.
set mesh_inputs [get_ports {mesh?_valid mesh?_msg[*]}]
set mesh_outputs [get_ports {mesh?_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $mesh_inputs
set_load 10 $mesh_outputs

# The engines abut the block's north and south edges, so a BUFx2 beside the engine's register drives
# each input, and an output sees one gate and a few microns of wire.
set engine_inputs [get_ports {eng?_issue_ready eng?_cpl_valid eng?_cpl_tag[*]}]
set engine_outputs [get_ports {eng?_issue_valid eng?_issue_msg[*] eng?_issue_tag[*] eng?_cpl_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $engine_inputs
set_load 4 $engine_outputs

# The AHB-Lite interconnect reaches the east edge from the chip's fabric over a repeated wire like the mesh's.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ahb_inputs
set_load 10 $ahb_outputs

# The test ports reach the chip's test multiplexers over a repeated wire like the mesh's.
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
set_load 10 $test_outputs

# clocks and resets come from the chip's own buffer trees
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk scan_clk core_rst_n fabric_rst_n}]

# mesh channels
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 720 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 720 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# protocol engines
set_input_delay {*}$core_outside -max 450 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 450 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# AHB-Lite
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# test ports
# The chains carry no data in this mode. The ports keep a small budget
# against the core clock, so that every path through them stays timed.
set_input_delay {*}$core_outside -max 200 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 200 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# resets
# Both resets are asynchronous to both clocks and are asserted and released through a two-stage
# synchronizer in their own domain, so the raw reset reaches the first stage alone. The bound keeps it
# within one core cycle of that stage, and hold has no meaning for a signal with no clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# core and fabric crossings
# The clocks are asynchronous, and every crossing carries held data behind a synchronized request or
# acknowledge. Each path is bounded to one core cycle, well inside the two destination cycles that the
# synchronizer takes before the data is read, and hold is not checked across the boundary.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
