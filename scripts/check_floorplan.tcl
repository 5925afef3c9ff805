# placed partition (PLACED_DEF) and flow settings (FLOW_*) against the plan's targets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set failures 0

proc verdict {ok target detail} {
  global failures
  if {$ok} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# targets of the plan
set utilization_range {0.50 0.60}
set aspect_range {1.4 1.6}
set least_channel 14.0
set chains_planned 4
set top_layer M6
set south_ports {issue_valid issue_ready issue_msg issue_tag cpl_valid cpl_ready cpl_tag}

# settings of the flow
verdict [expr {$::env(FLOW_MAX_ROUTING_LAYER) eq $top_layer}] "routing layers" \
  "the flow routes $::env(FLOW_MIN_ROUTING_LAYER) to $::env(FLOW_MAX_ROUTING_LAYER), the partition may use up to $top_layer"
verdict [expr {$::env(FLOW_SCAN_CHAINS) == $chains_planned}] "scan setting" \
  "the flow stitches $::env(FLOW_SCAN_CHAINS) chains, the plan has $chains_planned"
verdict [expr {$::env(FLOW_SRAM_CHANNEL) >= $least_channel}] "channel setting" \
  "the flow leaves $::env(FLOW_SRAM_CHANNEL) um between the SRAMs, the plan at least $least_channel um"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] "aspect" \
  [format "%.1f x %.1f um, %.2f to 1 with the long side on the spine edge (plan 1.5)" $die_width $die_height $aspect]

# utilization: cells, taps and macros over the core
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set flops {}
set unswapped {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend unswapped $inst
  } elseif {[string match ICG* $name]} {
    lappend clock_gates $inst
  }
}
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] "utilization" \
  [format "%.1f%% of the core (%.0f of %.0f um2), plan 54%%, held to %.0f%% to %.0f%%" [expr {$utilization * 100}] $used $core_area \
    [expr {[lindex $utilization_range 0] * 100}] [expr {[lindex $utilization_range 1] * 100}]]

# SRAMs: two, upright, flush with the engine edge, pins facing each other
set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
verdict [expr {[llength $macros] == 2}] "SRAM count" "[llength $macros] macros, the plan has two"
if {[llength $macros] == 2} {
  set sides {}
  foreach macro $macros {
    set box [$macro getBBox]
    set upright [expr {[$box getDY] > [$box getDX]}]
    set gap [microns [expr {[$box yMin] - [$core yMin]}]]
    verdict [expr {$upright && $gap >= 0 && $gap < 0.27}] "SRAM [$macro getName] position" \
      [format "%s at (%.2f, %.2f), %s, %.3f um above the engine edge of the core" [$macro getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [expr {$upright ? "upright" : "lying"}] $gap]
    # the side of the box on which the signal pins lie
    set pin_x {}
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pin_x [lindex [$iterm getAvgXY] 1]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    lappend sides [expr {$mean > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  }
  verdict [expr {$sides eq {east west}}] "SRAM pin edges" "west SRAM pins on its [lindex $sides 0] edge, east SRAM pins on its [lindex $sides 1] edge, the plan has them facing each other"
  set west_edge [[[lindex $macros 0] getBBox] xMax]
  set east_edge [[[lindex $macros 1] getBBox] xMin]
  set channel [microns [expr {$east_edge - $west_edge}]]
  set centre [microns [expr {($east_edge + $west_edge) / 2}]]
  verdict [expr {$channel >= $least_channel}] "SRAM channel" [format "%.2f um between the SRAMs, the plan at least %.1f um" $channel $least_channel]
  verdict [expr {abs($centre - $die_width / 2) < 0.1 * $die_width}] "SRAM channel place" \
    [format "channel centred at x = %.1f um, die centre %.1f um" $centre [expr {$die_width / 2}]]

  # keep-outs: no cell inside a macro or its halo of one micron
  set halo [ord::microns_to_dbu 1.0]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
  verdict [expr {$intruders == 0}] "SRAM keep-out" "$intruders cells within 1 um of an SRAM"
}

# pins: engine ports south, every other port north, all on M5 or below
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^[^\[]+} $name base
  set want [expr {$base in $south_ports ? "south" : "north"}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
    lappend high "$name on $layer"
  }
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  if {$side ne $want} {
    lappend misplaced "$name ($side, not $want)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"
verdict [expr {[llength $high] == 0}] "pin layers" "[llength $high] ports above $top_layer[expr {[llength $high] ? ": [join [lrange $high 0 9] {, }]" : ""}]"

# supply pins on M6, nothing above it
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set found [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers] {, }] : "no layer"}]
verdict [expr {[dict keys $supply_layers] eq $top_layer}] "supply pins" "supply pins and straps above M5 on $found, the plan has $top_layer"

# the table bank at the centre of the spine edge
set bank_x {}
set bank_y {}
foreach inst $flops {
  if {[string match u_bank.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend bank_x [microns $x]
    lappend bank_y [microns $y]
  }
}
if {[llength $bank_x] > 0} {
  set mean_x [expr {[tcl::mathop::+ {*}$bank_x] / [llength $bank_x]}]
  set mean_y [expr {[tcl::mathop::+ {*}$bank_y] / [llength $bank_y]}]
  verdict [expr {abs($mean_x - $die_width / 2) < $die_width / 6 && $mean_y > $die_height / 2}] "table bank" \
    [format "bank registers centred at (%.1f, %.1f) um, the plan at the middle of the north edge" $mean_x $mean_y]
} else {
  verdict 0 "table bank" "no registers of u_bank found"
}

# scan: every flop swapped, four balanced chains from scan_in to scan_out
verdict [expr {[llength $unswapped] == 0}] "scan flops" "[llength $flops] scan flops, [llength $unswapped] flops without scan"

proc through_buffers {net} {
  # the loads of a net, followed through buffers and inverters
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[through_buffers [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set lengths {}
set visited [dict create]
set broken {}
set tails {}
for {set chain 0} {$chain < $chains_planned} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend broken "chain $chain forks or ends after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on [$next getName]"
      }
      break
    }
    set flop [$next getInst]
    if {[dict exists $visited [$flop getName]]} {
      lappend broken "chain $chain runs through [$flop getName] twice"
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$flop getName]"
      break
    }
  }
  lappend lengths $length
  lappend tails $last
}
verdict [expr {[llength $broken] == 0}] "scan chains" \
  "[llength $lengths] chains of [join $lengths {, }] flops[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"
set covered [dict size $visited]
verdict [expr {$covered == [llength $flops] && [llength $flops] > 0}] "scan coverage" "$covered of [llength $flops] scan flops on a chain"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "scan balance" "chain lengths differ by $spread"
}
set bad_tails [lsearch -all -inline $tails $::env(FLOW_SCAN_SYNC_FIRST)]
verdict [expr {[llength $bad_tails] == 0}] "scan chain ends" \
  "[llength $bad_tails] chains end on a synchronizer's first stage ($::env(FLOW_SCAN_SYNC_FIRST))"

# scan enable reaches every scan flop and every clock gate
set enable [$block findBTerm scan_en]
set reached [dict create]
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
  foreach load [through_buffers [$enable getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
      dict set reached [[$load getInst] getName] 1
    }
  }
}
set missed_flops 0
foreach inst $flops {
  if {![dict exists $reached [$inst getName]]} {
    incr missed_flops
  }
}
set missed_gates 0
foreach inst $clock_gates {
  if {![dict exists $reached [$inst getName]]} {
    incr missed_gates
  }
}
verdict [expr {$missed_flops + $missed_gates == 0 && [llength $flops] > 0}] "scan enable" \
  "scan_en reaches SE of [dict size $reached] cells; $missed_flops of [llength $flops] scan flops and $missed_gates of [llength $clock_gates] clock gates miss it"

# supply connections of every cell and macro
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
verdict [expr {$unpowered == 0}] "supply connections" "$unpowered supply pins of cells and macros are on no net"

# macros fixed inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set apart 1
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      set apart 0
    }
  }
  if {!($inside && $on_grid && $fixed && $apart)} {
    lappend illegal [$inst getName]
  }
}
verdict [expr {[llength $illegal] == 0 && [llength $macros] > 0}] "macro placement" \
  "[llength $illegal] of [llength $macros] macros outside the core, off the grid, not fixed or overlapping"

if {$failures > 0} {
  puts "floorplan check: $failures targets missed"
  exit 1
}
puts "floorplan check: all targets met"
