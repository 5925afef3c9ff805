# clock buffers apart where they bunch
# A placement region keeps out the cells that are not in its group, so the tree's buffers for the
# flops and clock gates inside it are legalized onto its edge: in the partition 26 of them stand in
# one column of rows on the table bank's east edge, 15 to 25 um from what they drive, and draw from
# the same rail segments and straps. Every clock buffer with CLOCK_SPREAD_CROWD or more others within
# CLOCK_SPREAD_RADIUS um, and whose sinks' centre lies more than twice that away, moves halfway
# towards that centre, joins the group of the region it then lies in, and the cells are legalized
# again. Bunches that stand among their own sinks, such as the scan clock's delay chain, stay. The buffer stays on the way from its
# driver to its sinks, so the tree's wire length and latency change little, and timing is repaired
# after this step as before.
set radius [ord::microns_to_dbu [expr {[info exists ::env(CLOCK_SPREAD_RADIUS)] ? $::env(CLOCK_SPREAD_RADIUS) : 3.0}]]
set crowd [expr {[info exists ::env(CLOCK_SPREAD_CROWD)] ? $::env(CLOCK_SPREAD_CROWD) : 8}]

proc clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend buffers $inst
        break
      }
    }
  }
  return $buffers
}

proc crowded {buffers radius crowd} {
  set centres [lmap inst $buffers {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set found {}
  set most 0
  foreach a $centres {
    lassign $a inst x y
    set near 0
    foreach b $centres {
      if {[lindex $b 0] ne $inst && abs([lindex $b 1] - $x) <= $radius && abs([lindex $b 2] - $y) <= $radius} {
        incr near
      }
    }
    set most [expr {max($most, $near)}]
    if {$near >= $crowd} {
      lappend found $inst
    }
  }
  list $found $most
}

# sinks' centre of a buffer
proc sink_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}
}

set buffers [clock_buffers]
lassign [crowded $buffers $radius $crowd] bunched most
set moved 0
set joined 0
set displaced 0
foreach inst $bunched {
  set centre [sink_centre $inst]
  if {$centre eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= 2 * $radius} {
    continue
  }
  incr displaced
  set target_x [expr {($x + [lindex $centre 0]) / 2}]
  set target_y [expr {($y + [lindex $centre 1]) / 2}]
  $inst setLocation $target_x $target_y
  if {[$inst getGroup] eq "NULL"} {
    foreach region [[ord::get_db_block] getRegions] {
      foreach box [$region getBoundaries] {
        if {$target_x >= [$box xMin] && $target_x <= [$box xMax] && $target_y >= [$box yMin] && $target_y <= [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  set moved [expr {max($moved, abs([lindex $centre 0] - $x) / 2 + abs([lindex $centre 1] - $y) / 2)}]
}
if {$displaced} {
  detailed_placement
}
lassign [crowded $buffers $radius $crowd] left most_after
utl::info FLW 975 [format "%d of %d clock buffers bunched, %d of them moved towards their sinks, up to %.1f um, %d into a region's group; most clock buffers within %.1f um of one: %d, now %d" \
  [llength $bunched] [llength $buffers] $displaced [ord::dbu_to_microns $moved] $joined [ord::dbu_to_microns $radius] $most $most_after]
