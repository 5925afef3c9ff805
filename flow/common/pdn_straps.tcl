# straps added to a built grid over its hot spots, and the vias that join them
# New straps sit between the grid's own, at the same width, and every via is a copy of the via stack
# that pdngen built at a crossing of the same layers and widths, so the cut pitches given to
# add_pdn_connect hold for the new vias too.

namespace eval pdn_straps {
  variable shapes
  variable added
  variable templates
  variable stacks
}

proc pdn_straps::microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc pdn_straps::area {region} {
  format "%.3f, %.3f to %.3f, %.3f um" {*}$region
}

proc pdn_straps::layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc pdn_straps::vertical {layer} {
  expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}
}

# the grid as pdngen left it: straps and rails by net and layer, and via stacks by their centre
proc pdn_straps::read_grid {} {
  variable shapes
  variable stacks
  variable added
  variable templates
  array unset shapes
  array unset stacks
  array unset added
  array unset templates
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set centre "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          lappend stacks($net_name,$centre) $box
        } else {
          lappend shapes($net_name,[[$box getTechLayer] getName]) $rect
        }
      }
    }
  }
}

proc pdn_straps::overlaps {a b {gap 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# macros with their halo, where no strap may go
proc pdn_straps::keep_outs {halo} {
  set boxes {}
  set margin [ord::microns_to_dbu $halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# a strap moved across by a share of its net's pitch and cut to the region, or nothing where its
# centre leaves the region or less than 1 um of it remains
# The shift is a whole number of routing tracks, so that the twin covers as many tracks as its
# original does.
proc pdn_straps::twin {rect pitch fraction vertical region track} {
  lassign $rect x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  set shift [expr {int(round($pitch * $fraction / $track)) * $track}]
  if {$vertical} {
    set twin [list [expr {$x0 + $shift}] [expr {max($y0, $ry0)}] [expr {$x1 + $shift}] [expr {min($y1, $ry1)}]]
    set centre [expr {$x0 + $shift + ($x1 - $x0) / 2}]
    set inside [expr {$centre >= $rx0 && $centre <= $rx1}]
  } else {
    set twin [list [expr {max($x0, $rx0)}] [expr {$y0 + $shift}] [expr {min($x1, $rx1)}] [expr {$y1 + $shift}]]
    set centre [expr {$y0 + $shift + ($y1 - $y0) / 2}]
    set inside [expr {$centre >= $ry0 && $centre <= $ry1}]
  }
  lassign $twin tx0 ty0 tx1 ty1
  set length [expr {$vertical ? $ty1 - $ty0 : $tx1 - $tx0}]
  expr {$inside && $length >= [ord::microns_to_dbu 1.0] ? $twin : ""}
}

# distance between the layer's routing tracks across its direction
proc pdn_straps::track_step {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {[vertical $layer] ? [$grid getGridX] : [$grid getGridY]}]
  expr {[lindex $tracks 1] - [lindex $tracks 0]}
}

# clear of every supply shape on the layer by its spacing, and of the keep-outs
proc pdn_straps::free {twin layer spacing keep_outs} {
  variable shapes
  variable added
  foreach net_name {VDD VSS} {
    foreach group [list shapes($net_name,$layer) added($net_name,$layer)] {
      if {![info exists $group]} {
        continue
      }
      foreach taken [set $group] {
        if {[overlaps $twin $taken $spacing]} {
          return 0
        }
      }
    }
  }
  foreach box $keep_outs {
    if {[overlaps $twin $box]} {
      return 0
    }
  }
  return 1
}

# New straps of both nets on one layer inside a region (x0 y0 x1 y1 in um). Each existing strap gets
# twins half its net's pitch away on either side, or one a quarter pitch away where the other net's
# straps stand at the half, as far as they keep the layer's spacing to every supply shape and stay off
# the keep-outs. A twin runs where its original runs, cut to the region, and one that another strap's
# twin already covers is not added again.
proc pdn_straps::add_straps {layer region keep_outs} {
  variable shapes
  variable added
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set spacing [$tech_layer getSpacing]
  set vertical [vertical $layer]
  set track [track_step $layer]
  lassign [lmap value $region { ord::microns_to_dbu $value }] rx0 ry0 rx1 ry1
  set count 0
  foreach net_name {VDD VSS} {
    set own {}
    foreach rect [expr {[info exists shapes($net_name,$layer)] ? $shapes($net_name,$layer) : {}}] {
      if {[overlaps $rect [list $rx0 $ry0 $rx1 $ry1]]} {
        lappend own $rect
      }
    }
    set positions [lsort -integer -unique [lmap rect $own { expr {$vertical ? [lindex $rect 0] : [lindex $rect 1]} }]]
    if {[llength $positions] < 2} {
      continue
    }
    set steps [lsort -integer [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] { expr {$b - $a} }]]
    set pitch [lindex $steps [expr {[llength $steps] / 2}]]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach rect $own {
      set placed 0
      foreach fraction {0.5 -0.5 0.25} {
        if {$fraction == 0.25 && $placed} {
          break
        }
        set twin [twin $rect $pitch $fraction $vertical [list $rx0 $ry0 $rx1 $ry1] $track]
        if {$twin eq "" || ![free $twin $layer $spacing $keep_outs]} {
          continue
        }
        odb::dbSBox_create $swire $tech_layer {*}$twin STRIPE
        lappend added($net_name,$layer) $twin
        incr count
        incr placed
      }
    }
  }
  utl::info FLW 970 "$count $layer straps added over [area $region]"
  return $count
}

# the via stack that pdngen built where a strap of one layer crosses a strap of another at the same
# widths, as offsets from the crossing's centre
proc pdn_straps::template {net_name lower upper width height} {
  variable shapes
  variable stacks
  variable templates
  set key "$net_name,$lower,$upper,$width,$height"
  if {[info exists templates($key)]} {
    return $templates($key)
  }
  set low_level [layer_level $lower]
  set high_level [layer_level $upper]
  foreach a $shapes($net_name,$lower) {
    foreach b $shapes($net_name,$upper) {
      if {![overlaps $a $b]} {
        continue
      }
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
      set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
      set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
      if {$x1 - $x0 != $width || $y1 - $y0 != $height} {
        continue
      }
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      if {![info exists stacks($net_name,$cx,$cy)]} {
        continue
      }
      set parts {}
      foreach box $stacks($net_name,$cx,$cy) {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {[layer_level [[$via getBottomLayer] getName]] < $low_level || [layer_level [[$via getTopLayer] getName]] > $high_level} {
            continue
          }
          lassign [$box getViaXY] vx vy
          lappend parts [list via $via [expr {$vx - $cx}] [expr {$vy - $cy}]]
        } else {
          set level [layer_level [[$box getTechLayer] getName]]
          if {$level > $low_level && $level < $high_level} {
            lappend parts [list fill [$box getTechLayer] [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $cy}] \
              [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}]]
          }
        }
      }
      if {[llength $parts]} {
        set templates($key) $parts
        return $parts
      }
    }
  }
  utl::error FLW 971 "no via stack of $net_name between $lower and $upper at [microns $width] x [microns $height] um to copy"
}

# vias wherever a strap of one list crosses a strap of the other, both of the same net
proc pdn_straps::connect {net_name lower lower_rects upper upper_rects} {
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
  set count 0
  foreach a $lower_rects {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $upper_rects {
      lassign $b bx0 by0 bx1 by1
      if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} {
        continue
      }
      set x0 [expr {max($ax0, $bx0)}]
      set y0 [expr {max($ay0, $by0)}]
      set x1 [expr {min($ax1, $bx1)}]
      set y1 [expr {min($ay1, $by1)}]
      # only full crossings; a strap that ends on another is left as pdngen would leave it
      if {($x1 - $x0 != $ax1 - $ax0 && $x1 - $x0 != $bx1 - $bx0) || ($y1 - $y0 != $ay1 - $ay0 && $y1 - $y0 != $by1 - $by0)} {
        continue
      }
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      foreach part [template $net_name $lower $upper [expr {$x1 - $x0}] [expr {$y1 - $y0}]] {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind via dx dy
          odb::dbSBox_create $swire $via [expr {$cx + $dx}] [expr {$cy + $dy}] STRIPE
        } else {
          lassign $part kind layer fx0 fy0 fx1 fy1
          odb::dbSBox_create $swire $layer [expr {$cx + $fx0}] [expr {$cy + $fy0}] [expr {$cx + $fx1}] [expr {$cy + $fy1}] DRCFILL
        }
      }
      incr count
    }
  }
  return $count
}

# every crossing of an added strap with the net's straps on the layers next to it, old and added
proc pdn_straps::connect_added {pairs} {
  variable shapes
  variable added
  foreach net_name {VDD VSS} {
    foreach pair $pairs {
      lassign $pair lower upper
      set old_lower [expr {[info exists shapes($net_name,$lower)] ? $shapes($net_name,$lower) : {}}]
      set old_upper [expr {[info exists shapes($net_name,$upper)] ? $shapes($net_name,$upper) : {}}]
      set new_lower [expr {[info exists added($net_name,$lower)] ? $added($net_name,$lower) : {}}]
      set new_upper [expr {[info exists added($net_name,$upper)] ? $added($net_name,$upper) : {}}]
      set count [expr {[connect $net_name $lower $new_lower $upper [concat $old_upper $new_upper]] \
        + [connect $net_name $lower $old_lower $upper $new_upper]}]
      utl::info FLW 972 "$net_name: $count via stacks added from $lower to $upper"
    }
  }
}

# Routing tracks that the straps take: a track counts as taken where a wire of the layer's width on
# it would come within the layer's spacing of a strap. Both the grid's own straps and the added ones
# are counted across each region.
proc pdn_straps::track_cost {layer region} {
  variable shapes
  variable added
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set vertical [vertical $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  lassign [lmap value $region { ord::microns_to_dbu $value }] rx0 ry0 rx1 ry1
  set low [expr {$vertical ? $rx0 : $ry0}]
  set high [expr {$vertical ? $rx1 : $ry1}]
  set across [llength [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]]
  foreach kind {shapes added} {
    set taken($kind) [dict create]
    foreach net_name {VDD VSS} {
      set group ${kind}($net_name,$layer)
      if {![info exists $group]} {
        continue
      }
      foreach rect [set $group] {
        if {![overlaps $rect [list $rx0 $ry0 $rx1 $ry1]]} {
          continue
        }
        lassign $rect x0 y0 x1 y1
        set from [expr {($vertical ? $x0 : $y0) - $reach}]
        set to [expr {($vertical ? $x1 : $y1) + $reach}]
        foreach track $tracks {
          if {$track > $from && $track < $to && $track >= $low && $track <= $high} {
            dict set taken($kind) $track 1
          }
        }
      }
    }
  }
  set before [dict size $taken(shapes)]
  set more [llength [lmap track [dict keys $taken(added)] { expr {[dict exists $taken(shapes) $track] ? [continue] : $track} }]]
  utl::info FLW 973 [format "%s tracks over %s: %d across, straps took %d (%.1f%%), added straps take %d more (%.1f%%)" \
    $layer [area $region] $across $before \
    [expr {100.0 * $before / max(1, $across)}] $more [expr {100.0 * $more / max(1, $across)}]]
}
