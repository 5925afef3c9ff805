# static IR drop in the flow's final report, fed from the bumps as sign-off feeds it
# Each partition counts PART_POWER_MW.
uplevel #0 [list source $::env(TOP_FLOW_DIR)/plan.tcl]

foreach inst [get_cells -filter "ref_name == ahs_part" *] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$::env(PART_POWER_MW) * 1e-3}]
}
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set sources [open $::env(REPORTS_DIR)/$net.sources.csv w]
  foreach point [plan_bump_points $net] {
    puts $sources [join [list {*}$point 0.1 $volts] ,]
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(REPORTS_DIR)/$net.sources.csv \
    -error_file $::env(REPORTS_DIR)/$net.rpt
}
