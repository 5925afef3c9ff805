# SRAM clock pins on the register tree
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 911 "no leaf buffer of the clock tree found"
}
foreach iterm $::sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  set nearest_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm Y] getNet]
  $iterm connect $net
  utl::info FLW 912 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um away"
}

# timing repair against the built tree
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
