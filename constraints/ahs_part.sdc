# flow constraints: scan_en and test_mode stay free, so that shift paths are timed
# at the core period and get their hold repair

set clock core_clk
create_clock -name $clock -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

source [file join [file dirname [info script]] ahs_part_common.sdc]
