uplevel #0 [list source $::env(TOP_FLOW_DIR)/plan.tcl]

proc partition_span {index} {
  lassign [plan_origin $index] x y
  format %.3f-%.3f $x [expr {$x + $::plan_part_w}]
}
set spine_span [format %.3f-%.3f $::plan_spine_y0 $::plan_spine_y1]

# mesh channels on the west edge at the spine
set_io_pin_constraint -region left:$spine_span -pin_names [get_ports {mesh?_*}]

# AHB-Lite, its clock and reset, and the scan ports on the east edge at the spine
set_io_pin_constraint -region right:$spine_span \
  -pin_names [get_ports {ahb_* fabric_clk fabric_rst_n scan_en scan_in[*] scan_out[*]}]

# each engine on the outer edge of its partition
for {set engine 0} {$engine < 8} {incr engine} {
  set edge [expr {$engine < 4 ? "bottom" : "top"}]
  set_io_pin_constraint -region $edge:[partition_span $engine] -pin_names [get_ports eng${engine}_*]
}

# clocks, core reset and test mode
# They enter on the south edge in the channel between u_part1 and u_part2 and run north to the clock
# mux at the middle of the spine, so that the run from the pin is common to every core register.
# Each pin is one M5 track wide, since M5's width table allows no width between 0.024 and 0.12 um.
lassign [plan_origin 1] channel_x
set channel_x [expr {$channel_x + $::plan_part_w + $::plan_channel / 2}]
set pitch [expr {4 * 0.048}]
set offset -1.5
foreach name {scan_clk core_clk test_mode core_rst_n} {
  set x [expr {round(($channel_x + $offset * $pitch - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set offset [expr {$offset + 1}]
}
