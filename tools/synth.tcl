# gatesyn script of the partition and the top; tools.mk passes the inputs in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries and technology
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRES)

# design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
# hardened blocks stay boxes, timed by their own views
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$::env(SYNTH_FILES)

# Registers keep the names and values of the RTL, so that the equivalence and
# sign-off checks pair them, and scan can swap every one of them.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the clock gate wrappers stay as written, held open ones too
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
