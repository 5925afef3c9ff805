# scan chains of the top
# Each chain stays in one functional clock domain (SCAN_DOMAINS: clock and chain count) and the chains
# take the scan ports from SCAN_FIRST_PORT on. A domain's flops are cut by a first placement into
# strips along the spine with an equal share each, and a chain runs through its strip in bands of
# 5 um, turning at every band. SDFH has QN only, so the chains invert at every flop. A chain never ends
# on the first stage of a synchronizer (SCAN_SYNC_FIRST), and a chain that holds a flop of
# SCAN_CHAIN_ENDS ends on it.

set block [ord::get_db_block]

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# flops by domain
set domain_of [dict create]
set domains [dict create]
foreach {clock chains} $::env(SCAN_DOMAINS) {
  dict set domains $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain_of [get_full_name $cell] $clock
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # the timer names the flops without the database's escapes
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $domain_of $name] || [llength [dict get $domain_of $name]] != 1} {
    utl::error FLW 930 "$name is in no single scan domain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [dict get $domain_of $name] [list $x $y $inst]
}

proc serpentine {members band} {
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {[lindex $member 0] / $band}] $member
  }
  set order {}
  set upward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# balanced strips, each run through in bands
set band [ord::microns_to_dbu 5.0]
set stitched {}
set chain_ends [dict create]
foreach {clock chains} $::env(SCAN_DOMAINS) {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 931 "$count scan flops in $clock for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set order [lmap member [serpentine $strip $band] { lindex $member 2 }]

    # the last flop must not be a synchronizer's first stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [lrange $order $index $index]]

    # A chain that holds a flop named in SCAN_CHAIN_ENDS ends on it, whatever the placement gives: the
    # fabric chain ends on the fabric reset synchronizer's second stage, whose output changes only when
    # the reset is released, so its scan_out port, which the functional mode times against core_clk,
    # crosses from fabric_clk only there (the crossing listed in signoff/ahs_top.toml).
    foreach pattern $::env(SCAN_CHAIN_ENDS) {
      set index [lsearch -exact [lmap flop $order { string match $pattern [string map {\\ {}} [$flop getName]] }] 1]
      if {$index >= 0} {
        set order [concat [lreplace $order $index $index] [lrange $order $index $index]]
        dict set chain_ends $pattern [[lindex $order end] getName]
      }
    }
    lappend stitched $order
  }
}

foreach pattern $::env(SCAN_CHAIN_ENDS) {
  if {![dict exists $chain_ends $pattern]} {
    utl::error FLW 934 "no scan flop matches the chain end $pattern"
  }
}

# wiring
set port $::env(SCAN_FIRST_PORT)
foreach order $stitched {
  set input [$block findBTerm "scan_in\[$port\]"]
  set output [$block findBTerm "scan_out\[$port\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 932 "no scan port $port for the chains"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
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
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  utl::info FLW 933 "scan chain $port: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr port
}
