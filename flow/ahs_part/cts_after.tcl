# SRAM clock pins on the register tree
# Each SRAM gets a buffer of the leaf buffers' kind, fed from the net above the
# leaf buffer nearest to its clock pins, so that it is clocked at the registers'
# arrival. Hung on the leaf net itself, the SRAM pins' load slowed that leaf's
# edges past the kit's clock slew limit.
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

set srams {}
foreach iterm $::sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $srams {
  set pin_box [[lindex $iterms 0] getBBox]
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
  set index [lsearch -exact [dict keys $srams] $name]
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # into the channel beside the pins, for detailed placement to legalize
  set sram_box [[lindex $iterms 0] getInst]
  set side [expr {$pin_x < [[$sram_box getBBox] xMax] - [ord::microns_to_dbu 1.0] ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 "$name clocked by [$buffer getName], fed like [$nearest getName] [format %.1f [ord::dbu_to_microns $nearest_distance]] um away"
}
global_connect

source $::env(SCAN_RESTITCH_TCL)

# timing repair against the built tree
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists, at the slow corner that setup repair
# works on.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. common port_reference.tcl]
set ::port_reference_corner slow
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
