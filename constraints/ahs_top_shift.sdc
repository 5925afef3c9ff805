# times in ps, loads in fF

# clocks
# in shift both clock muxes pass scan_clk, so it clocks the core and fabric registers alike
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# test_mode selects scan_clk at both muxes and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free. In a capture cycle it is low and registers of the core tree take data from
# the fabric tree's on the same scan_clk edge, so those paths need their hold check here, since the
# functional mode treats the two clocks as asynchronous.
# the tester holds both resets inactive for the whole shift
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
# the functional clocks are held low in shift, so the muxes' unselected inputs carry no edge or data
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The tester reaches the block through the chip's test multiplexers over a repeated wire like the mesh's.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 10 $scan_outputs

# the tester also drives and loads the functional ports in shift
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set functional_inputs [get_ports {mesh?_valid mesh?_msg[*] eng?_issue_ready eng?_cpl_valid eng?_cpl_tag[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {mesh?_credit eng?_issue_valid eng?_issue_msg[*] eng?_issue_tag[*] eng?_cpl_ready ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $functional_inputs
set_load 10 $functional_outputs

# scan chains
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# functional ports
# The tester holds these steady while it shifts. They
# are timed against scan_clk with the scan ports' share of the period, so that every register input
# keeps a check.
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
