# targets that sign-off does not measure, from one level's final layout (LAYOUT_LEVEL, LAYOUT_DEF)

set level $::env(LAYOUT_LEVEL)
set part $::env(LAYOUT_PART)
set failures 0
set opens 0

proc verdict {ok target detail} {
  global failures
  if {$ok} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr failures
  }
}

# A release target that is missed and listed in the open items (LAYOUT_PENDING, rows such as
# 'targets:ahs_part:cells reason') is reported as open, not passed.
proc release_target {ok key target detail} {
  global failures
  set listed 0
  if {[file readable $::env(LAYOUT_PENDING)]} {
    set stream [open $::env(LAYOUT_PENDING)]
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq $key} {
        set listed 1
      }
    }
    close $stream
  } else {
    puts "FAIL open items: no list '$::env(LAYOUT_PENDING)'"
    incr failures
  }
  if {$ok} {
    puts "PASS $target: $detail"
  } elseif {$listed} {
    puts "OPEN $target: $detail, listed as $key"
    incr ::opens
  } else {
    puts "FAIL $target: $detail"
    incr failures
  }
}

proc finish {} {
  global failures level
  if {$failures > 0} {
    puts "layout targets $level: $failures missed"
    exit 1
  }
  if {$::opens > 0} {
    puts "layout targets $level: all met but $::opens listed as open"
  } else {
    puts "layout targets $level: all met"
  }
  exit 0
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# layout
set inputs [concat $::env(LAYOUT_LEFS) [list $::env(LAYOUT_DEF)]]
set missing [lmap file $inputs { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $missing] || $level ni {part top}} {
  verdict 0 "inputs" "level '$level', missing [join $missing {, }]"
  finish
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# threshold voltage share
# Cells that carry logic count, tie cells included. Fill, decap, taps and antenna diodes carry none,
# and the filler step takes every flavour, so counting them would move the share with the free area.
# SRAMs and partitions have no flavour. The share is held at each level, and for the whole block
# with every copy of the partition.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set counted 0
set slvt 0
set unknown {}
set used_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "CORE_SPACER"} {
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {$type in $physical || [string match ENDCAP* $type]} {
    continue
  }
  incr counted
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
  } elseif {$flavour eq "SL"} {
    incr slvt
  }
}
set limit $::env(LAYOUT_SLVT_LIMIT)
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
verdict [expr {$counted > 0 && [llength $unknown] == 0}] "cell flavours ($level)" \
  "$counted cells counted, [llength $unknown] of no known threshold[expr {[llength $unknown] ? ": [join [lsort -unique $unknown] {, }]" : ""}]"
verdict [expr {$counted > 0 && $share <= $limit}] "SLVT share ($level)" \
  [format "%d of %d cells, %.1f%%, limit %s%%" $slvt $counted $share $limit]

# release targets of cells and SLVT share
set design [expr {$level eq "part" ? $part : "ahs_top"}]
set cell_target $::env(LAYOUT_CELL_TARGET_[string toupper $level])
release_target [expr {$counted <= $cell_target}] "targets:$design:cells" "cells ($level)" \
  "$counted cells, target $cell_target"
set slvt_target $::env(LAYOUT_SLVT_TARGET_[string toupper $level])
release_target [expr {$share <= $slvt_target}] "targets:$design:slvt_share" "SLVT share target ($level)" \
  [format "%.1f%%, target %s%%" $share $slvt_target]

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set planned [expr {[info exists ::env(LAYOUT_PLANNED_DIE)] ? $::env(LAYOUT_PLANNED_DIE) : {}}]
set matches [expr {[llength $planned] == 4}]
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] value $planned {
  if {$value eq "" || abs([microns $corner] - $value) > 0.0005} {
    set matches 0
  }
}
verdict $matches "die ($level)" [format "%.3f x %.3f um, %s" $width $height \
  [expr {[llength $planned] ? "the committed floorplan has ([join $planned {, }])" : "no die of the committed floorplan given"}]]

if {$level eq "part"} {
  set aspect_range $::env(LAYOUT_ASPECT_RANGE)
  set aspect [expr {$width / $height}]
  verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] "partition shape" \
    [format "%.3f x %.3f um, %.2f to 1, long side on the spine edge, held to %s to %s" $width $height $aspect {*}$aspect_range]

  # utilization: standard cells, taps and SRAMs over the core, as the specification counts it
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $used_area / $core_area}]
  set range $::env(LAYOUT_UTILIZATION_RANGE)
  verdict [expr {$utilization >= [lindex $range 0] && $utilization <= [lindex $range 1]}] "partition utilization" \
    [format "%.1f%% (%.0f of %.0f um2, %d SRAMs), the floorplan's 54%% held to %s%% to %s%%" \
      $utilization $used_area $core_area [llength $blocks] {*}$range]

  set stream [open $::env(LAYOUT_FIGURES) w]
  puts $stream "set part_counted $counted"
  puts $stream "set part_slvt $slvt"
  puts $stream "set part_width $width"
  puts $stream "set part_height $height"
  close $stream
  finish
}

# partitions in the top
set partitions [lmap inst $blocks { expr {[[$inst getMaster] getName] eq $part ? $inst : [continue]} }]
set figures $::env(LAYOUT_PART_FIGURES)
if {[file readable $figures]} {
  source $figures
  set total [expr {$counted + [llength $partitions] * $part_counted}]
  set total_slvt [expr {$slvt + [llength $partitions] * $part_slvt}]
  set total_share [expr {100.0 * $total_slvt / $total}]
  verdict [expr {$total_share <= $limit}] "SLVT share (block)" \
    [format "%d of %d cells with %d partitions, %.1f%%, limit %s%%" $total_slvt $total [llength $partitions] $total_share $limit]
} else {
  verdict 0 "SLVT share (block)" "no figures of the partition's layout in '$figures'"
}

# two rows of four, each row sorted west to east
set rows {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $partitions] {
  set box [$inst getBBox]
  if {[llength $rows] && [$box yMin] < [[[lindex $rows end 0] getBBox] yMax]} {
    lset rows end [concat [lindex $rows end] [list $inst]]
  } else {
    lappend rows [list $inst]
  }
}
set rows [lmap row $rows { lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row }]
set shape [lmap row $rows { llength $row }]
verdict [expr {$shape eq {4 4}}] "partition rows" \
  "[llength $partitions] instances of $part in rows of [join $shape {, }] from south to north, the plan has two rows of four"

# size of each instance against the partition's own layout
set sizes {}
foreach inst $partitions {
  set box [$inst getBBox]
  dict set sizes [format "%.3f x %.3f" [microns [$box getDX]] [microns [$box getDY]]] 1
}
if {[info exists part_width]} {
  set own [format "%.3f x %.3f" $part_width $part_height]
  verdict [expr {[dict keys $sizes] eq [list $own]}] "partition size" \
    "instances of [join [dict keys $sizes] {, }] um, the partition's layout $own um"
} else {
  verdict 0 "partition size" "instances of [join [dict keys $sizes] {, }] um, no figures of the partition's layout"
}

# channels between neighbours in a row
set channel_limit $::env(LAYOUT_CHANNEL_LIMIT)
set channels 0
foreach row $rows {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    verdict [expr {$gap >= 0 && $gap <= $channel_limit}] "channel [$west getName] [$east getName]" \
      [format "%.3f um, limit %s um" $gap $channel_limit]
    incr channels
  }
}
verdict [expr {$channels > 0}] "channels" "$channels channels measured"

# every partition inside the die
set outside {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
verdict [expr {[llength $outside] == 0}] "partitions in the die" "[llength $outside] outside[expr {[llength $outside] ? ": [join $outside {, }]" : ""}]"

finish
