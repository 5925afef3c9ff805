# scan chains
# The flops are stitched by where a first placement puts them: the core is cut
# into as many vertical strips as there are chains, each holding an equal share
# of the flops, and a chain runs south in the strip's west half and back north in
# its east half, so that both of its ends lie near the scan pins on the spine
# edge. SDFH has QN only, so the chains invert at every flop. A chain never ends
# on the first stage of a synchronizer (SCAN_SYNC_FIRST), which would otherwise
# see the chain's output pin as a second source.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 920 "$count scan flops for $chains chains"
}

# balanced strips
set flops [lsort -integer -index 0 $flops]
set strips {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend strips [lrange $flops $first $last]
}

# bands of 5 um, south in the west half and north in the east half
set band [ord::microns_to_dbu 5.0]
proc serpentine {members band descending} {
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr {[lindex $member 1] / $band}] $member
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

set stitched {}
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set west [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
  set east [serpentine [lrange $strip $half end] $band 0]
  set order [lmap member [concat $west $east] { lindex $member 2 }]

  # the last flop must not be a synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $order $index] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $index $index] [lrange $order $index $index]]
  lappend stitched $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name for the scan chains"
  }
  return $bterm
}

set chain 0
foreach order $stitched {
  set input [port_net $block "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]__scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # The output was tied low in the RTL: the tie goes and the last flop drives it.
  set output [port_net $block "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  utl::info FLW 922 "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
