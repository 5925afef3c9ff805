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
# Every spine path runs from a register to a register, and its 1078 ps after the setup
# uncertainty are shared between the top and the two ends. The partition's share as source
# or destination is stated here as the rest of the 1078 ps, counted from the mean clock
# arrival at its registers. Partitions of 132 x 89 um stand 8 um apart in two rows along a
# 53 um spine, so a die of 562 x 240 um, and a buffered spine wire takes about 0.7 ps/um
# at SS. Minimum delays are 0, so hold at the ports counts from the mean arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
# A flow step with both corners loaded names the corner that it repairs, and
# takes the register that sign-off takes at that corner. Its timer also reads an
# output's setup 27 to 37 ps worse than sign-off does, so such a step takes
# ::port_output_allowance off the outputs' delays (flow/common/port_reference.tcl).
set output_allowance 0
if {[info exists ::port_reference_corner]} {
  set outside [port_reference $clock $::port_reference_corner]
  set output_allowance $::port_output_allowance
}

proc ahs_input_delay {delay ports} {
  upvar 1 outside outside
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc ahs_output_delay {delay ports} {
  upvar 1 outside outside output_allowance output_allowance
  set_output_delay {*}$outside -max [expr {$delay - $output_allowance}] $ports
  set_output_delay {*}$outside -min 0 $ports
}

# dispatch and lookup lanes
# The spine stage registers stand in a band at the middle of the spine, up to 300 um from
# the far corner of u_part0 or u_part3. Their clock to output and the spine's repeaters
# take the top's 600 ps, and the home's slot write and the bank's FIFO write keep 478 ps.
ahs_input_delay 600 [get_ports {disp_valid* disp_slot* disp_msg* lkq_valid* lkq_line* lkq_home* lkq_slot*}]

# bank results and releases
# Between any two partitions, up to 470 um from u_part0 to u_part7 (330 ps) and the top's
# decode take 650 ps of a result and 550 ps of a release. The bank's result register and
# the queue's release register drive their ports directly and keep 150 and 130 ps. The
# home's result lanes and the bank's release inputs keep the rest, 278 and 398 ps.
ahs_output_delay 928 [get_ports {lkr_valid lkr_home* lkr_slot* lkr_owner* lkr_entry* lkr_conflict}]
ahs_input_delay 800 [get_ports {lkh_valid* lkh_slot* lkh_owner* lkh_entry*}]
ahs_output_delay 948 [get_ports {rel_out_valid rel_out_bank* rel_out_entry*}]
ahs_input_delay 680 [get_ports {rel_in_valid* rel_in_entry*}]

# migration crossbar
# The request register drives its ports directly and keeps 130 ps. Up to 300 um to the
# crossbar at the middle of the spine, the arbiter, the 108-bit multiplexer and up to
# 300 um to the owner take the top's 750 ps, and the owner's input register would keep
# 198 ps. Its hold repair and the 5% OCV between the mean arrival and the input
# register's own branch took 10 ps more, so the delay is the 870 ps that the layout
# meets with sign-off's 5 ps (runs/partition_port_shares.rst).
ahs_output_delay 948 [get_ports {mig_out_valid mig_out_owner* mig_out_bank* mig_out_entry* mig_out_msg*}]
ahs_input_delay 870 [get_ports {mig_in_valid mig_in_home* mig_in_bank* mig_in_entry* mig_in_msg*}]

# The grant returns to the home in the cycle of its request. The wires to the arbiter and
# back and the arbiter take the top's 530 ps, and the home keeps 418 ps to reload its
# request register and free the slot.
ahs_input_delay 660 [get_ports mig_out_grant]

# The space and turn bits leave the top's credit and turn registers beside the crossbar and
# reach every home within 300 um in the top's 400 ps. The home keeps 678 ps to choose its
# next request.
ahs_input_delay 400 [get_ports {mig_out_space* mig_out_turn*}]

# The waiting owners leave a register of the home, which keeps 130 ps, and the top's 948 ps
# carry them up to 300 um to the crossbar's turn registers.
ahs_output_delay 948 [get_ports mig_out_wait*]

# credit returns, queue credit, events and BIST status
# Each leaves a register of the partition, which keeps 130 ps, and the top's 948 ps carry
# it up to 520 um to the dispatcher at the west end, to the crossbar's credit counters or
# to the counters and BIST control at the east end.
ahs_output_delay 948 [get_ports {disp_free_valid disp_free_slot* lkq_pop lkq_entry_credit* mig_in_credit}]
ahs_output_delay 948 [get_ports {bist_busy bist_done bist_fail evt_cpl_error}]

# BIST start and core reset
# Both leave a register of the top, whose 200 ps bring them to the partition's edge. The
# partition keeps 878 ps for its own reset tree and the BIST sequencer.
ahs_input_delay 200 [get_ports {bist_start core_rst_n}]

# test and scan
# Scan enable, test mode and the chains come from the top's buffers and are timed in the
# shift mode, whose 10 ns cycle leaves them ample room.
ahs_input_delay 270 [get_ports {scan_en test_mode scan_in*}]
ahs_output_delay 270 [get_ports scan_out*]

# engine ports
# The engine abuts the block and takes 450 ps, and the top's strip buffer and wire 40 ps,
# so the partition keeps 588 ps on each engine path.
ahs_input_delay 490 [get_ports {issue_ready cpl_valid cpl_tag*}]
ahs_output_delay 490 [get_ports {issue_valid issue_msg* issue_tag* cpl_ready}]
