# the scan clock arrives on the core clock's port, through the top's clock mux
set clock scan_clk
create_clock -name $clock -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# shift mode: test mode selects the scan clock and bypasses the reset register
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that the capture cycles between shifts are timed on the scan clock as well

source [file join [file dirname [info script]] ahs_part_common.sdc]
