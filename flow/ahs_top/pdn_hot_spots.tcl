# grid over the spine's hot spots
# The virus run's drop map and power per instance (runs/ir_hot_spots.rst) put the top's own load at
# the spine's west end and at its middle. Over both, M5 and M7 get a second strap of each net between
# the grid's own, joined down to the rails and up to M8 by copies of pdngen's via stacks. M6 keeps its
# pitch: doubling it gained 0.14 mV of 3.4 on VSS and 0.04 mV on VDD in the estimate, for 132 of the
# spine's 819 M6 tracks over each area, while the spine's east-west tracks set its width.
source [file join [file dirname [file normalize [info script]]] .. common pdn_straps.tcl]
pdn_straps::read_grid

# spine
# It runs between the two rows of partitions, which the macro placement has fixed by now.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle_y} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  }
}
set spine_y0 [ord::dbu_to_microns $spine_y0]
set spine_y1 [ord::dbu_to_microns $spine_y1]
set keep_outs [pdn_straps::keep_outs 0]

# west end: mesh receivers, dispatcher and their clock buffers
# 5.7 mW in the first 80 um and 107 of the top's 231 clock buffers.
set west_end [list [ord::dbu_to_microns [$die xMin]] $spine_y0 80.0 $spine_y1]

# middle: crossbars, spine stage and the core clock mux
# The east half of the migration crossbar, the spine register stage and the clock mux draw 4.8 mW
# from 200 to 290 um.
set middle [list 200.0 $spine_y0 290.0 $spine_y1]

foreach region [list $west_end $middle] {
  foreach layer {M5 M7} {
    pdn_straps::add_straps $layer $region $keep_outs
  }
}

# vias
# New M5 straps reach the rails through the M2 to M5 stacks, and new M7 straps reach M8, so that the
# bumps' current comes down more M7 to M8 cuts over the hot spots.
pdn_straps::connect_added {{M2 M5} {M5 M6} {M6 M7} {M7 M8}}

# track cost
foreach region [list $west_end $middle] {
  foreach layer {M5 M7} {
    pdn_straps::track_cost $layer $region
  }
}
