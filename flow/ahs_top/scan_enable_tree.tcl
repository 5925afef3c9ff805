# scan_en tree
# scan_en reaches every scan flop and clock gate of the top and each partition's
# pin. Left to timing repair it became a chain of 339 buffers 24 levels deep. It
# gets a planned tree instead: the loads are cut along the longer side of their
# box until each group has at most SCAN_ENABLE_LEAF_LOADS, each group
# gets a buffer at its centre, and the buffers are grouped the same way in levels
# of at most SCAN_ENABLE_BRANCH_LOADS, up to the port's own buffer.

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

proc scan_enable_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$inst getLocation] x y
  list $x $y
}

# cuts along the longer side, each part holding its share of the groups needed
proc scan_enable_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $items]
  set half [expr {$count * ($groups / 2) / $groups}]
  concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_groups [lrange $sorted $half end] $limit]
}

# buffers that placement has already put in are taken out
set loads {}
set pending [list $root_net]
set old_buffers {}
set removed 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match INV* $cell]} {
      utl::error FLW 983 "scan_en passes the inverter [$inst getName]"
    }
    if {[string match BUF* $cell]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst [lsort -unique $old_buffers] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
set items {}
foreach iterm $loads {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
  lappend items [list $iterm [scan_enable_place $iterm]]
}
utl::info FLW 984 "scan_en: $removed buffers of placement removed, [llength $items] loads"

if {[llength $items] <= $::env(SCAN_ENABLE_LEAF_LOADS)} {
  utl::error FLW 980 "scan_en has [llength $items] loads, too few for a tree"
}

set level 0
set limit $::env(SCAN_ENABLE_LEAF_LOADS)
set cells $::env(SCAN_ENABLE_CELLS)
set buffers 0
while {[llength $items] > $::env(SCAN_ENABLE_BRANCH_LOADS)} {
  set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
  set master [[ord::get_db] findMaster $cell]
  set next {}
  set index 0
  foreach group [scan_enable_groups $items $limit] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign [lindex $item 1] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    lappend next [list [$buffer findITerm A] [list $x $y]]
    incr index
    incr buffers
  }
  utl::info FLW 981 "scan_en level $level: $index buffers of $cell"
  set items $next
  set limit $::env(SCAN_ENABLE_BRANCH_LOADS)
  incr level
}
utl::info FLW 982 "scan_en: $buffers buffers in $level levels below [$root_net getName], which drives [llength $items]"
