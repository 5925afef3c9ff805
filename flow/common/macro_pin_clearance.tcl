# supply vias clear of macro signal pins, on the routed database
# Sourced after the routed database is copied for the final report (POST_DENSITY_FILL_TCL), and
# writes that copy again.
#
# The SRAM's signal pins are 24 nm stubs on M4 at one edge, and the router reaches each of them on
# M4 from outside the macro. The supply straps over the macro land vias on its M4 supply bars. Where
# a strap stands close to the pin edge, as the last VSS strap of a mirrored SRAM does (108 nm from
# it), the via's M4 pad comes within 32 nm of a pin that shares its height, under the 40 nm of the
# kit's M4 spacing rule (M4.S.2). This step removes each supply via whose pad on the pins' layer lies
# closer than that to a signal pin of a macro. The strap keeps its other vias and each bar its other
# straps, and the step fails if a bar would lose them all.

set clearance [ord::microns_to_dbu 0.040]
set block [ord::get_db_block]

# signal pin shapes of every macro, by layer, in the block's coordinates
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
      }
    }
  }
}

# distance between two boxes, zero where they touch or overlap
proc box_distance {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
  set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# the pads of a via on one layer, in the block's coordinates
proc via_pads {sbox layer_name} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set pads {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $pads
}

set pin_layers [lsort -unique [lmap pin $pins {lindex $pin 0}]]
set removed 0
set kept 0
set removed_at {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set close ""
      foreach layer_name $pin_layers {
        foreach pad [via_pads $sbox $layer_name] {
          foreach pin $pins {
            if {[lindex $pin 0] eq $layer_name && [box_distance $pad [lrange $pin 1 4]] < $clearance} {
              set close [list $layer_name $pad [lindex $pin 5]]
              break
            }
          }
          if {$close ne ""} {
            break
          }
        }
        if {$close ne ""} {
          break
        }
      }
      if {$close eq ""} {
        incr kept
        continue
      }
      lappend removed_at [list [$net getName] {*}[$sbox getViaXY] [lindex $close 2]]
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}

# Each removed via's pad stood on a supply bar of a macro. The bar must still reach a strap, so a
# via of the same net must remain on the same bar's row within the macro.
set lost 0
foreach entry $removed_at {
  lassign $entry net_name x y inst_name
  set inst [$block findInst $inst_name]
  set bbox [$inst getBBox]
  set others 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] vx vy
        if {$vy == $y && $vx != $x && $vx >= [$bbox xMin] && $vx <= [$bbox xMax]} {
          incr others
        }
      }
    }
  }
  if {$others == 0} {
    puts "macro pin clearance: $net_name bar at y [ord::dbu_to_microns $y] in $inst_name keeps no via"
    incr lost
  }
}

puts "macro pin clearance: removed $removed supply vias within [ord::dbu_to_microns $clearance] um of a macro's signal pin, kept $kept"
foreach entry [lrange $removed_at 0 4] {
  lassign $entry net_name x y inst_name
  puts "  $net_name via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) beside $inst_name"
}
if {$lost > 0} {
  error "macro pin clearance: $lost supply bars would be cut off"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
