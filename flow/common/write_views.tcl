# detailed placement sources the platform's wire estimate again, so the
# design's own estimate is restored before anything is reported
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# views of the placed design for the pictures, the checks and the equivalence check
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v

# placed timing, cells and thresholds
set report $::env(REPORTS_DIR)/3_place_summary.rpt
set out [open $report w]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup -max hold -min} {
    puts $out [format "%s %s: worst %.1f ps, total %.1f ps" $check $corner [worst_slack $side -corner $corner] \
      [total_negative_slack $side -corner $corner]]
  }
}
set counts [dict create cells 0 taps 0 flops 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    dict incr counts taps [string match TAPCELL* $master]
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $master]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
    dict incr counts $threshold
  }
}
dict for {key value} $counts {
  puts $out "$key $value"
}
puts $out [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
close $out
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_place_worst.rpt
