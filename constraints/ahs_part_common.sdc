# variation
# 5% on cells and wires, and 10% on the SRAM, whose Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# Inputs are driven by the top's spine repeaters and engine port buffers (BUFx4),
# the clock by a leaf buffer of the top's tree (BUFx8). Each output sees such a
# buffer within 10 um of the edge, 0.5 fF of pin and 2 fF of wire.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2.5 [all_outputs]

# port budgets
# A delay is the time spent outside the partition, from the mean clock arrival at
# its registers. The distances come from the block's floorplan: partitions of
# 132 x 89 um, 8 um apart in two rows along a 50 um spine, so a die of about
# 552 x 240 um. A buffered M4 or M6 wire takes about 0.7 ps/um at SS. On a path
# between two partitions the top takes its wire and gates, and the two share the
# rest of the cycle (1078 ps after the setup uncertainty) equally. On a path from
# or to a register of the top the partition gets what the top's part leaves.
# Minimum delays are 0, so hold at the ports counts from the mean arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

proc ahs_input_delay {delay ports} {
  upvar 1 outside outside
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc ahs_output_delay {delay ports} {
  upvar 1 outside outside
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}

# dispatch and lookup lanes
# From the dispatcher's registers at the west end over up to 520 um to u_part3 or
# u_part7 (364 ps), after clock to output (60 ps) and the decode of home or bank (30 ps).
ahs_input_delay 450 [get_ports {disp_valid* disp_slot* disp_msg* lkq_valid* lkq_line* lkq_home* lkq_slot*}]

# credits to the dispatcher
# Back over the same wire to the slot maps (60 ps) or the bank credit counters (110 ps).
ahs_output_delay 400 [get_ports {disp_free_valid disp_free_slot*}]
ahs_output_delay 470 [get_ports {lkq_pop lkq_entry_credit*}]

# bank results and releases
# Between any two partitions: up to 470 um from u_part0 to u_part7 (329 ps) and the
# top's decode (35 ps) leave 714 ps, 357 ps for each partition.
ahs_output_delay 720 [get_ports {lkr_valid lkr_home* lkr_slot* lkr_owner* lkr_entry* lkr_conflict}]
ahs_input_delay 720 [get_ports {lkh_valid* lkh_slot* lkh_owner* lkh_entry*}]
ahs_output_delay 720 [get_ports {rel_out_valid rel_out_bank* rel_out_entry*}]
ahs_input_delay 720 [get_ports {rel_in_valid* rel_in_entry*}]

# migration crossbar
# Home to owner: up to 300 um to the middle of the spine (210 ps), the arbiter
# (100 ps), the 8:1 multiplexer (80 ps) and up to 257 um to the owner (180 ps)
# leave 508 ps, 254 ps for each partition.
ahs_output_delay 820 [get_ports {mig_out_valid mig_out_owner* mig_out_bank* mig_out_entry* mig_out_msg*}]
ahs_input_delay 820 [get_ports {mig_in_valid mig_in_home* mig_in_bank* mig_in_entry* mig_in_msg*}]

# The grant returns to the home in the cycle of its request: the request leaves
# the home within 254 ps, and the wires to the arbiter and back and the arbiter
# itself take 520 ps.
ahs_input_delay 770 [get_ports mig_out_grant]

# The space bits leave the top's credit counters in the middle of the spine and
# reach every home within 300 um; the queue's credit goes back to those counters.
ahs_input_delay 270 [get_ports mig_out_space*]
ahs_output_delay 320 [get_ports mig_in_credit]

# memory test and events
# BIST control and the error counters may sit anywhere along the spine.
ahs_input_delay 450 [get_ports bist_start]
ahs_output_delay 450 [get_ports {bist_busy bist_done bist_fail evt_cpl_error}]

# reset, test and scan
# The core reset leaves a register of the top within 300 um, and the partition
# keeps the rest of the cycle for its own reset tree. Scan enable, test mode and
# the chains come from the top's buffers and are given the same.
ahs_input_delay 270 [get_ports {core_rst_n scan_en test_mode scan_in*}]
ahs_output_delay 270 [get_ports scan_out*]

# engine ports
ahs_input_delay 450 [get_ports {issue_ready cpl_valid cpl_tag*}]
ahs_output_delay 450 [get_ports {issue_valid issue_msg* issue_tag* cpl_ready}]
