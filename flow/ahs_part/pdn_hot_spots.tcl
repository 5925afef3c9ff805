# grid over the partition's hot rows
# The virus run's drop map (runs/ir_hot_spots.rst) is worst in the rows under the home's inputs at the
# west of the spine edge, above the last M6 pin, and beside each SRAM's clock pins, where the SRAM's
# own clock buffer sits. Both get a second M5 strap of each net between the grid's own, joined down
# to the rails and up to the M6 pins by copies of pdngen's via stacks. The rails between M5 straps
# carry most of the drop there: a second M6 strap of each net over the home's rows lowered their
# estimated drop by 0.02 mV of 0.76, for 46 of the 126 M6 tracks across them, and is left out.
source [file join [file dirname [file normalize [info script]]] .. common pdn_straps.tcl]
pdn_straps::read_grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set keep_outs [pdn_straps::keep_outs 1.0]

# rows under the home's inputs
# Their input buffers stand in the top rows under the pins. The region runs 2 um past the pins on
# either side and 30 rows down from the core's edge.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^(disp|lkh)_} [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      lappend pins [[$pin getBBox] xMin]
    }
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 974 "no dispatch or lookup home input pin placed"
}
set pins [lsort -integer $pins]
set top [ord::dbu_to_microns [$core yMax]]
set home_rows [list [expr {[ord::dbu_to_microns [lindex $pins 0]] - 2.0}] [expr {$top - 30 * 0.27}] \
  [expr {[ord::dbu_to_microns [lindex $pins end]] + 2.0}] $top]
set regions [list $home_rows]
pdn_straps::add_straps M5 $home_rows $keep_outs

# SRAM clock pins
# The buffer that clocks each SRAM stands 2 um out from its clock pins, in the first rows of the
# channel past the halo.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sram [$inst getBBox]
  if {$pin_x < [ord::dbu_to_microns [$sram xMin]] + 1.0} {
    set region [list [expr {$pin_x - 8.0}] [expr {$pin_y - 4.0}] $pin_x [expr {$pin_y + 4.0}]]
  } else {
    set region [list $pin_x [expr {$pin_y - 4.0}] [expr {$pin_x + 8.0}] [expr {$pin_y + 4.0}]]
  }
  lappend regions $region
  pdn_straps::add_straps M5 $region $keep_outs
}

# vias
pdn_straps::connect_added {{M2 M5} {M5 M6}}

# track cost
foreach region $regions {
  pdn_straps::track_cost M5 $region
}
