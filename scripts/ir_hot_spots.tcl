# worst spots of one rail's static drop map, with the load around each and the grid nearest it
# Reads HOT_DEF with HOT_LEFS, the voltages of the drop analysis (HOT_VOLTAGES) and its power per
# instance (HOT_POWER), and writes a list-table to HOT_TABLE.

proc fail {message} {
  puts "FAIL hot spots: $message"
  exit 1
}

foreach name {HOT_LEVEL HOT_DEF HOT_LEFS HOT_VOLTAGES HOT_POWER HOT_NET HOT_NOMINAL HOT_SHARE_PCT HOT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(HOT_LEFS) [list $::env(HOT_DEF) $::env(HOT_VOLTAGES) $::env(HOT_POWER)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
set net_name $::env(HOT_NET)
set nominal $::env(HOT_NOMINAL)
set spots [expr {[info exists ::env(HOT_SPOTS)] ? $::env(HOT_SPOTS) : 10}]
set separation [expr {[info exists ::env(HOT_SEPARATION)] ? $::env(HOT_SEPARATION) : 5.0}]
set radius [expr {[info exists ::env(HOT_RADIUS)] ? $::env(HOT_RADIUS) : 3.0}]
set sink_column [expr {[info exists ::env(HOT_SINK_COLUMN)] ? $::env(HOT_SINK_COLUMN) : 0.0}]
set share [expr {0.7 * $::env(HOT_SHARE_PCT) / 100.0}]

# layout
foreach lef $::env(HOT_LEFS) {
  read_lef $lef
}
read_def $::env(HOT_DEF)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  fail "$::env(HOT_DEF) places no instance"
}
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "$::env(HOT_DEF) has no net $net_name"
}

proc clean {name} {
  string map {\\ {}} $name
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# power per instance
set power [dict create]
set stream [open $::env(HOT_POWER)]
gets $stream header
set total_column [lsearch [split $header \t] total_w]
if {$total_column < 0} {
  fail "$::env(HOT_POWER) has no total_w column"
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields $total_column]
}
close $stream
if {[dict size $power] == 0} {
  fail "$::env(HOT_POWER) lists no instance"
}

# drop at every supply pin
set nodes {}
set stream [open $::env(HOT_VOLTAGES)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] inst pin layer x y volts
  lappend nodes [list [expr {abs($volts - $nominal)}] $x $y [clean $inst]]
}
close $stream
if {[llength $nodes] == 0} {
  fail "$::env(HOT_VOLTAGES) holds no voltage"
}
set nodes [lsort -real -decreasing -index 0 $nodes]

# supply grid of the rail, M5 and above
set straps [dict create]
set vias [dict create]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      dict lappend vias $pair $rect
    } else {
      dict lappend straps [[$box getTechLayer] getName] $rect
    }
  }
}

proc distance {x y rect} {
  lassign $rect x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  expr {hypot($dx, $dy)}
}

proc nearest {x y shapes} {
  set best ""
  foreach rect $shapes {
    set d [distance $x $y $rect]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# who draws the current
# Clock, port and repair buffers are named by the flow; other cells by their module, which the flat
# netlist keeps in register and net names.
proc group_of {inst} {
  set name [clean [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|sram_clock_buffer)} $name]} {
    return "clock buffers"
  }
  foreach {pattern group} {^input "input buffers" ^output "output buffers" ^hold "hold buffers" \
      {^(rebuffer|remap|load_slew|max_length|wire|split)} "repair buffers"} {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  if {[regexp {^([^.]+)\.} $name -> module]} {
    return $module
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      if {[$pin_net getSigType] eq "CLOCK"} {
        return "clock buffers"
      }
      if {[regexp {^([^.]+)\.} [clean [$pin_net getName]] -> module]} {
        return $module
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal] && [regexp {^([^.]+)\.} [clean [$pin_net getName]] -> module]} {
      return $module
    }
  }
  return "unnamed logic"
}

# powered cells and macros, once
set cells_placed {}
set macros {}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set rect [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst {*}$rect]
    continue
  }
  set name [clean [$inst getName]]
  if {[dict exists $power $name] && [dict get $power $name] > 0.0} {
    lappend cells_placed [list $inst [dict get $power $name] {*}$rect]
  }
}

proc load_near {x y} {
  global cells_placed radius
  set groups [dict create]
  set masters [dict create]
  set cells 0
  set clock_buffers 0
  set total 0.0
  foreach cell $cells_placed {
    lassign $cell inst watts x0 y0 x1 y1
    if {$x1 < $x - $radius || $x0 > $x + $radius || $y1 < $y - $radius || $y0 > $y + $radius} {
      continue
    }
    set group [group_of $inst]
    incr cells
    if {$group eq "clock buffers"} {
      incr clock_buffers
    }
    set total [expr {$total + $watts}]
    dict set groups $group [expr {([dict exists $groups $group] ? [dict get $groups $group] : 0.0) + $watts}]
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master {} master
    dict set masters $master [expr {([dict exists $masters $master] ? [dict get $masters $master] : 0.0) + $watts}]
  }
  if {$cells == 0} {
    return "no powered cell"
  }
  set parts {}
  foreach {group watts} [lrange [lsort -stride 2 -index 1 -real -decreasing $groups] 0 9] {
    lappend parts [format "%s %.0f%%" $group [expr {100.0 * $watts / $total}]]
  }
  set types [lmap {master watts} [lrange [lsort -stride 2 -index 1 -real -decreasing $masters] 0 5] { set master }]
  set clock_text [expr {$clock_buffers == 0 ? "no clock buffer" : ($clock_buffers == 1 ? "1 clock buffer" : "$clock_buffers clock buffers")}]
  format "%d cells, %.3f mW: %s; mostly %s; %s" $cells [expr {$total * 1e3}] [join $parts {, }] [join $types {, }] $clock_text
}

# macros near the spot
# A macro's corners are named when they lie within twice the radius. Where HOT_SINK_COLUMN is set, a
# spot within that distance in x of a macro's sink node, outside the macro, is named as lying on the
# column of straps that carries the nearest such macro's whole current to that node.
proc macro_note {x y inst_name} {
  global macros radius sinks sink_column
  set notes {}
  set column ""
  foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    set name [clean [$inst getName]]
    if {$name eq $inst_name} {
      lappend notes "analysis model: the whole current of $name ([[$inst getMaster] getName]) sinks at this node"
      continue
    }
    foreach {corner cx cy} [list south-west $x0 $y0 south-east $x1 $y0 north-west $x0 $y1 north-east $x1 $y1] {
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$d <= 2 * $radius} {
        lappend notes [format "%s corner of %s, %.1f um" $corner $name $d]
      }
    }
    if {$sink_column > 0 && [dict exists $sinks $name] && ($x < $x0 || $x > $x1 || $y < $y0 || $y > $y1) && $x >= $x0 && $x <= $x1} {
      lassign [dict get $sinks $name] sink_x sink_y
      set d [expr {hypot($x - $sink_x, $y - $sink_y)}]
      if {abs($x - $sink_x) <= $sink_column && ($column eq "" || $d < [lindex $column 0])} {
        set column [list $d $name [expr {abs($x - $sink_x)}]]
      }
    }
  }
  if {$column ne ""} {
    lappend notes [format "on the column of straps that carries %s's current to its sink node, %.1f um off it in x, so raised by the analysis model" [lindex $column 1] [lindex $column 2]]
  }
  return $notes
}

proc grid_note {x y} {
  global straps vias
  set parts {}
  foreach layer {M5 M6 M7 M8 M9} {
    if {[dict exists $straps $layer]} {
      lappend parts [format "%s %.1f" $layer [nearest $x $y [dict get $straps $layer]]]
    }
  }
  set strap_text [join $parts {, }]
  set parts {}
  foreach pair {M4-M5 M5-M6 M6-M7 M7-M8 M8-M9} {
    if {[dict exists $vias $pair]} {
      lappend parts [format "%s %.1f" $pair [nearest $x $y [dict get $vias $pair]]]
    }
  }
  list $strap_text [join $parts {, }]
}

# sink nodes of the macros, by x
set macro_names [dict create]
foreach macro $macros {
  dict set macro_names [clean [[lindex $macro 0] getName]] 1
}
set sinks [dict create]
foreach node $nodes {
  if {[dict exists $macro_names [lindex $node 3]] && ![dict exists $sinks [lindex $node 3]]} {
    dict set sinks [lindex $node 3] [lrange $node 1 2]
  }
}

# worst spots
# Nodes closer than the separation to a spot already taken belong to it. A macro's node is where the
# analysis sinks the macro's whole current, so it is listed where it ranks but not counted among the
# spots of the design.
set taken {}
set design 0
foreach node $nodes {
  lassign $node drop x y inst
  set near 0
  foreach spot $taken {
    if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < $separation} {
      set near 1
      break
    }
  }
  if {$near} {
    continue
  }
  set model [dict exists $macro_names $inst]
  lappend taken [list $drop $x $y $inst $model]
  if {!$model} {
    incr design
  }
  if {$design >= $spots} {
    break
  }
}

# table
set out [open $::env(HOT_TABLE) w]
puts $out ".. list-table:: $::env(HOT_LEVEL) $net_name: worst spots at least $separation um apart, with the load within $radius um"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - rank"
puts $out "     - x, y (um)"
puts $out "     - drop (mV, share)"
puts $out "     - load, cell types, clock buffers and macros"
puts $out "     - nearest straps (um)"
puts $out "     - nearest vias (um)"
set rank 0
foreach spot $taken {
  lassign $spot drop x y inst model
  set notes [macro_note $x $y $inst]
  if {$model} {
    set load [join $notes {; }]
    set label "model"
  } else {
    incr rank
    set load [join [concat [list [load_near $x $y]] $notes] {; }]
    set label $rank
  }
  lassign [grid_note $x $y] strap_text via_text
  puts $out "   * - $label"
  puts $out [format "     - %.1f, %.1f" $x $y]
  puts $out [format "     - %.2f (%.0f%%)" [expr {$drop * 1e3}] [expr {100.0 * $drop / $share}]]
  puts $out "     - $load"
  puts $out "     - $strap_text"
  puts $out "     - $via_text"
  puts [format "hot spot %s %s %s: %.2f mV at (%.1f, %.1f), %s" $::env(HOT_LEVEL) $net_name $label [expr {$drop * 1e3}] $x $y $inst]
}
close $out
puts "hot spots $::env(HOT_LEVEL) $net_name: $rank spots of the design in $::env(HOT_TABLE)"
