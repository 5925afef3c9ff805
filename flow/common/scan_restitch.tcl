# scan chains again, by clock leaf
# The chains were stitched by place before the tree existed, so neighbours in a
# chain often sat on different leaves, and each such link needed hold buffers
# for the skew between them. Now that the tree is built, each chain keeps its
# flops, its ports and its last flop, but runs through the others leaf by leaf:
# the leaves in order of distance from the chain's input pin, and within a leaf
# from flop to nearest flop. Buffers that served only the old links are taken
# out. The last flop stays, so the scan_out port keeps its driver and its
# crossing, and it is no synchronizer's first stage.

set block [ord::get_db_block]

proc restitch_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc restitch_is_repeater {inst} {
  regexp {^(BUF|INV|HB)\w+_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc restitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# from a scan input back through repeaters, to a flop's QN or to a port
# Returns the source (a flop, or the net that a chain's first flop takes) and
# the repeaters passed.
proc restitch_source {net} {
  set passed {}
  set nets [list $net]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        utl::error FLW 990 "[$net getName] has neither a driver nor a port"
      }
      # the chain's first flop stays behind the port's own buffer
      set head_net [lindex $nets end-1]
      if {$head_net eq ""} {
        set head_net $net
      }
      return [list port $head_net [lrange $passed 0 end-1]]
    }
    set inst [$driver getInst]
    if {[restitch_is_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $passed]
    }
    if {![restitch_is_repeater $inst]} {
      utl::error FLW 991 "[$net getName] is driven by [$inst getName], neither a flop nor a repeater"
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
}

proc restitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc restitch_nearest {points from} {
  set best -1
  set best_distance 0
  set index 0
  foreach point $points {
    set distance [restitch_distance $point $from]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# chains as they stand
set predecessor [dict create]
set successor [dict create]
set heads [dict create]
set old_repeaters {}
foreach inst [$block getInsts] {
  if {![restitch_is_flop $inst]} {
    continue
  }
  lassign [restitch_source [[$inst findITerm SI] getNet]] kind source passed
  lappend old_repeaters {*}$passed
  if {$kind eq "port"} {
    dict set heads [$inst getName] $source
  } else {
    dict set predecessor [$inst getName] [$source getName]
    dict set successor [$source getName] [$inst getName]
  }
}

# each chain's last flop drives its scan_out port, directly or through repeaters
set tails [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 992 "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[restitch_is_flop $inst] || [[$inst getMaster] isBlock]} {
      break
    }
    if {![restitch_is_repeater $inst]} {
      utl::error FLW 993 "[$bterm getName] is driven through [$inst getName], neither a flop nor a repeater"
    }
    set net [[$inst findITerm A] getNet]
  }
  # a hardened block's chains pass the top by its own ports
  if {![[$inst getMaster] isBlock]} {
    dict set tails [$inst getName] [$bterm getName]
  }
}

set chains {}
set stitched 0
dict for {head head_net} $heads {
  set order [list $head]
  set name $head
  while {[dict exists $successor $name]} {
    set name [dict get $successor $name]
    lappend order $name
  }
  if {![dict exists $tails $name]} {
    utl::error FLW 994 "the chain from $head ends on $name, which drives no scan_out port"
  }
  lappend chains [list $head_net $order]
  incr stitched [llength $order]
}
set flops 0
foreach inst [$block getInsts] {
  incr flops [restitch_is_flop $inst]
}
if {$stitched != $flops || [llength $chains] == 0} {
  utl::error FLW 995 "[llength $chains] chains hold $stitched of $flops scan flops"
}

proc restitch_place {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc restitch_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc restitch_links {order} {
  set crossings 0
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    incr crossings [expr {[restitch_leaf $from] ne [restitch_leaf $to]}]
    incr length [restitch_distance [restitch_place $from] [restitch_place $to]]
  }
  list $crossings $length
}

# new order of each chain
set new_chains {}
set chain_index 0
foreach chain $chains {
  lassign $chain head_net names
  set insts [lmap name $names { $block findInst $name }]
  set last [lindex $insts end]
  set groups [dict create]
  foreach inst [lrange $insts 0 end-1] {
    dict lappend groups [restitch_leaf $inst] $inst
  }

  # from the input pin, or from the port buffer's place
  set driver [$head_net getFirstOutput]
  if {$driver ne "NULL"} {
    set here [restitch_place [$driver getInst]]
  } else {
    set box [[lindex [[lindex [$head_net getBTerms] 0] getBPins] 0] getBBox]
    set here [list [$box xMin] [$box yMin]]
  }

  set order {}
  while {[dict size $groups] > 0} {
    set keys [dict keys $groups]
    set centres {}
    foreach key $keys {
      set sum_x 0
      set sum_y 0
      set members [dict get $groups $key]
      foreach inst $members {
        lassign [restitch_place $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set key [lindex $keys [restitch_nearest $centres $here]]
    set members [dict get $groups $key]
    dict unset groups $key
    while {[llength $members] > 0} {
      set index [restitch_nearest [lmap inst $members { restitch_place $inst }] $here]
      set inst [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend order $inst
      set here [restitch_place $inst]
    }
  }

  lappend order $last

  lassign [restitch_links $insts] old_crossings old_length
  lassign [restitch_links $order] new_crossings new_length
  utl::info FLW 997 [format "chain %d: %d flops on %d leaves, links across leaves %d before and %d after, %.0f um of links before and %.0f after" \
    $chain_index [llength $order] [llength [lsort -unique [lmap inst $order { restitch_leaf $inst }]]] \
    $old_crossings $new_crossings [ord::dbu_to_microns $old_length] [ord::dbu_to_microns $new_length]]
  lappend new_chains [list $head_net $order]
  incr chain_index
}

# wiring
foreach chain $new_chains {
  lassign $chain head_net order
  set net $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
}

# repeaters left without loads
set removed 0
set pending [lsort -unique $old_repeaters]
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [restitch_loads $output]] > 0 || [llength [$output getBTerms]] > 0)} {
      lappend next $inst
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  if {[llength $next] == [llength $pending]} {
    break
  }
  set pending $next
}
utl::info FLW 998 "$removed repeaters of the old links removed"
