# times in ps, loads in fF
# The layout is built against this file. It leaves test_mode and scan_en free, so that functional and
# shift paths are repaired together, and the sign-off modes hold them by case analysis.

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk shares both trees with the functional clocks through muxes that the static test_mode
# selects, so it never runs beside them.
set_clock_groups -logically_exclusive -group {core_clk fabric_clk} -group scan_clk

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set mesh_inputs [get_ports {mesh?_valid mesh?_msg[*]}]
set mesh_outputs [get_ports {mesh?_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $mesh_inputs
set_load 10 $mesh_outputs

set engine_inputs [get_ports {eng?_issue_ready eng?_cpl_valid eng?_cpl_tag[*]}]
set engine_outputs [get_ports {eng?_issue_valid eng?_issue_msg[*] eng?_issue_tag[*] eng?_cpl_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $engine_inputs
set_load 4 $engine_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ahb_inputs
set_load 10 $ahb_outputs

set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 10 $scan_outputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk scan_clk core_rst_n fabric_rst_n test_mode}]

# Flat timing counts the ports from the partitions' flops, which hold the mean of all registers and
# at FF reach their clock earlier than the top's own registers. The layout sees the partitions by
# their views and counts from the top's registers, so the AHB-Lite and scan inputs, whose shift
# budget leaves room for any delay, come 20 ps earlier here for hold (flat timing of commit 1ae0cad
# read +0.2 ps on them after the layout had kept 10 ps). The mesh and engine inputs are bound by
# setup at SS too: trial layouts with offsets of 3 to 12 ps put them at +10 to +20 ps of hold at FF
# and -3 to -16 ps of setup at SS in flat timing.
set scan_hold_offset -20

# Flat timing counts the mesh inputs from the partitions' registers, which reach their clock about
# 50 ps before the mesh registers at FF, and reads their hold worse than the layout's timer, which
# sees the partitions by their views. Once the tree is built the mesh inputs therefore come 18 ps
# earlier for hold (runs/crossbar_owed_entries.rst).
set mesh_hold_offset [expr {[info exists ::clock_tree_built] ? -18 : 0}]

# mesh channels
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 720 $mesh_inputs
set_input_delay {*}$core_outside -min $mesh_hold_offset $mesh_inputs
set_output_delay {*}$core_outside -max 720 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# protocol engines
set_input_delay {*}$core_outside -max 450 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 450 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# Once the tree is built, the layout's timer reads an output's hold against the late clock arrival
# of its reference register, less the reconvergence credit, where sign-off takes the early one. On a
# routed top that read the engine outputs 35.7 ps worse than sign-off at FF and 58.2 ps at SS
# (scripts/port_offset.tcl), so the core clock's outputs count 30 ps of outside delay for hold
# there, and hold repair pads about what sign-off would find short.
if {[info exists ::clock_tree_built]} {
  set_output_delay {*}$core_outside -min 30 [concat $mesh_outputs $engine_outputs]
}

# AHB-Lite
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 $scan_inputs
set_input_delay {*}$scan_outside -min $scan_hold_offset $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# The functional mode gives the idle test ports 200 ps of the core clock, and the shift mode
# times the functional inputs from scan_clk. Both are added here, so that the layout repairs
# against every budget that a sign-off mode sets.
set_input_delay {*}$core_outside -max 200 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 200 -add_delay $scan_outputs
set_output_delay {*}$core_outside -min 0 -add_delay $scan_outputs
set functional_inputs [concat $mesh_inputs $engine_inputs $ahb_inputs]
set_input_delay {*}$scan_outside -max 3000 -add_delay $functional_inputs
set_input_delay {*}$scan_outside -min $mesh_hold_offset -add_delay $mesh_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $engine_inputs
set_input_delay {*}$scan_outside -min $scan_hold_offset -add_delay $ahb_inputs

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
