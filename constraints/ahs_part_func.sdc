set clock core_clk
create_clock -name $clock -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# functional mode: shift and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops and clock gates take their data and enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ahs_part_common.sdc]
