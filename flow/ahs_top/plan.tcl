set plan_lef [expr {[info exists ::env(PART_LEF)] ? $::env(PART_LEF) : [lindex $argv 0]}]

# manufacturing grid
# Rows are 0.27 um. Partitions go on a 1.728 um grid in x, the common multiple of the site and the
# M3, M5 and M7 pitches, so that their pins stay on the top's tracks, mirrored copies too.
set plan_row 0.27
set plan_grid_x 1.728
proc plan_snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}

# partition abstract
set plan_stream [open $plan_lef]
set plan_text [read $plan_stream]
close $plan_stream
regexp {MACRO\s+ahs_part\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $plan_text -> plan_part_w plan_part_h
set plan_pins [regexp -all -inline {\n\s*PIN\s+(\S+)} $plan_text]
proc plan_count {pattern} {
  set count 0
  foreach {line name} $::plan_pins {
    if {[string match $pattern $name]} {
      incr count
    }
  }
  return $count
}

# wires across the middle of the spine
# The dispatch and lookup lanes are shared by all partitions and run the whole spine. Every bank's result
# and every queue's release is broadcast to all partitions. The migration crossbar sits at the middle, so
# the cut carries the requests of the four homes beyond it and the deliveries to the four owners beyond it.
# Credits, grants, space, waiting and turn bits, BIST and events of the four far partitions make up the rest.
set plan_lanes [expr {[plan_count disp_valid*] + [plan_count disp_slot*] + [plan_count disp_msg*] \
  + [plan_count lkq_valid*] + [plan_count lkq_line*] + [plan_count lkq_home*] + [plan_count lkq_slot*]}]
set plan_broadcast [expr {8 * ([plan_count lkr_*] + [plan_count rel_out_*])}]
set plan_crossbar [expr {4 * ([plan_count mig_out_valid] + [plan_count mig_out_owner*] + [plan_count mig_out_bank*] \
  + [plan_count mig_out_entry*] + [plan_count mig_out_msg*] + [plan_count mig_in_valid] + [plan_count mig_in_home*] \
  + [plan_count mig_in_bank*] + [plan_count mig_in_entry*] + [plan_count mig_in_msg*])}]
set plan_control [expr {4 * ([plan_count disp_free_*] + [plan_count lkq_pop] + [plan_count lkq_entry_credit*] \
  + [plan_count mig_out_grant] + [plan_count mig_out_space*] + [plan_count mig_out_wait*] \
  + [plan_count mig_out_turn*] + [plan_count mig_in_credit] + [plan_count bist_*] \
  + [plan_count evt_*])}]
set plan_spine_wires [expr {$plan_lanes + $plan_broadcast + $plan_crossbar + $plan_control}]

# spine width
# East-west top wires run on M2, M4 and M6 only, since over the partitions the top has M7 alone. Under
# half of those tracks are usable once the spine's own cells, the supply straps and detours have theirs:
# with 48% the global route overflowed by 74 to 102 tracks across the crossbar, west of the middle.
set plan_tracks_per_um [expr {7 / 0.27 + 1 / 0.048 + 1 / 0.064}]
set plan_usable_share 0.45
set plan_spine [plan_snap [expr {$plan_spine_wires / ($plan_usable_share * $plan_tracks_per_um)}] $plan_row]

# channels and strips
# Neighbours in a row stand 8 um apart (the specification allows 12), rounded up so that the partition
# pitch stays on the grid. Strips of 5 um outside each row and at both ends hold the port buffers.
set plan_channel [format %.3f [expr {[plan_snap [expr {$plan_part_w + 8.0}] $plan_grid_x] - $plan_part_w}]]
set plan_strip [plan_snap 5.0 $plan_row]
set plan_end [plan_snap 5.0 $plan_grid_x]

# die
set plan_die_w [format %.3f [expr {2 * $plan_end + 4 * $plan_part_w + 3 * $plan_channel}]]
set plan_die_h [format %.3f [expr {2 * $plan_strip + 2 * $plan_part_h + $plan_spine}]]
set plan_spine_y0 [format %.3f [expr {$plan_strip + $plan_part_h}]]
set plan_spine_y1 [format %.3f [expr {$plan_spine_y0 + $plan_spine}]]
set plan_die_area [list 0 0 $plan_die_w $plan_die_h]
# The rows stop two rows and eight sites short of the die edge, so that the outermost rails keep
# their vias to the straps.
set plan_core_area [list 0.432 0.54 [format %.3f [expr {$plan_die_w - 0.432}]] [format %.3f [expr {$plan_die_h - 0.54}]]]

# partition origins, u_part0 to u_part3 west to east in the south row, u_part4 to u_part7 above them
proc plan_origin {index} {
  set column [expr {$index % 4}]
  set x [expr {$::plan_end + $column * ($::plan_part_w + $::plan_channel)}]
  set y [expr {$index < 4 ? $::plan_strip : $::plan_spine_y1}]
  list [format %.3f $x] [format %.3f $y]
}

# bumps
# VDD and VSS bumps alternate on a 50 um pitch in both directions, as a checkerboard centred on the die.
# Each feeds the grid over its 16 um pad.
set plan_bump_pitch 50.0
set plan_bump_pad 16.0
proc plan_bumps {net} {
  set columns [expr {int(($::plan_die_w - $::plan_bump_pad) / $::plan_bump_pitch) + 1}]
  set rows [expr {int(($::plan_die_h - $::plan_bump_pad) / $::plan_bump_pitch) + 1}]
  set x0 [expr {($::plan_die_w - ($columns - 1) * $::plan_bump_pitch) / 2}]
  set y0 [expr {($::plan_die_h - ($rows - 1) * $::plan_bump_pitch) / 2}]
  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {(($row + $column) % 2 == 0) == ($net eq "VDD")} {
        lappend bumps [list [format %.3f [expr {$x0 + $column * $::plan_bump_pitch}]] \
          [format %.3f [expr {$y0 + $row * $::plan_bump_pitch}]]]
      }
    }
  }
  return $bumps
}

# feed points
# Each bump feeds its net's M9 straps under its pad, at points 2 um apart along each strap. This needs
# the layout loaded.
proc plan_bump_points {net} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set half [expr {$::plan_bump_pad / 2}]
  set points {}
  foreach bump [plan_bumps $net] {
    lassign $bump bump_x bump_y
    foreach strap $straps {
      lassign $strap x y0 y1
      if {abs($x - $bump_x) > $half} {
        continue
      }
      for {set y [expr {$bump_y - $half + 1}]} {$y < $bump_y + $half} {set y [expr {$y + 2}]} {
        if {$y > $y0 && $y < $y1} {
          lappend points [list [format %.3f $x] [format %.3f $y]]
        }
      }
    }
  }
  return $points
}

# die and core for the make flow, when run as tclsh plan.tcl
if {[info exists argv0] && [file tail $argv0] eq "plan.tcl"} {
  puts "DIE_AREA=$plan_die_area"
  puts "CORE_AREA=$plan_core_area"
  puts "# partition $plan_part_w x $plan_part_h, channel $plan_channel, strip $plan_strip"
  puts "# spine wires $plan_spine_wires (lanes $plan_lanes, broadcast $plan_broadcast,\
    crossbar $plan_crossbar, control $plan_control), width $plan_spine"
}
