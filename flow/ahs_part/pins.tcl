# pins by interface
# The spine edge is north and the engine edge south, in the partition's own frame.
# Along the spine edge the home's ports lie west, the table bank's and the clock
# in the middle, and the queue's east, so that the bank sits at the centre of the
# edge. Pins go on M5, the highest vertical layer of the partition, which the top
# reaches from its spine wires on M4 and M6.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_layer M5
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]

set home {disp_valid disp_slot disp_msg lkh_valid lkh_slot lkh_owner lkh_entry
  disp_free_valid disp_free_slot mig_out_valid mig_out_owner mig_out_bank mig_out_entry
  mig_out_msg mig_out_grant mig_out_space mig_out_wait mig_out_turn}
set bank {lkq_valid lkq_line lkq_home lkq_slot lkq_pop lkq_entry_credit rel_in_valid
  rel_in_entry lkr_valid lkr_home lkr_slot lkr_owner lkr_entry lkr_conflict}
set control {core_rst_n test_mode scan_en scan_in core_clk scan_out}
set queue {mig_in_valid mig_in_home mig_in_bank mig_in_entry mig_in_msg mig_in_credit
  rel_out_valid rel_out_bank rel_out_entry bist_start bist_busy bist_done bist_fail evt_cpl_error}
set engine {issue_valid issue_ready issue_msg issue_tag cpl_valid cpl_ready cpl_tag}

# ports of each group in the order of the list, bits in ascending order
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  if {$bit eq ""} {
    set bit 0
  }
  set found 0
  foreach group {home bank control queue engine} {
    set rank [lsearch -exact [set $group] $base]
    if {$rank >= 0} {
      dict lappend ports $group [list $rank $bit $name]
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 901 "port $name belongs to no interface of the floorplan"
  }
}

proc place_row {names first pitch y} {
  upvar 1 pin_layer pin_layer
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc ordered {entries} {
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }
}

# spine edge
# Two tracks apart. The middle group is centred on the die, or moved east as far
# as the home's pins need, and the others close up to it.
set pitch [expr {2 * $track}]
set gap 1.0
set reach 2.0
set middle [concat [ordered [dict get $ports bank]] [ordered [dict get $ports control]]]
set west [ordered [dict get $ports home]]
set east [ordered [dict get $ports queue]]
set start [expr {max($die_width / 2 - [llength $middle] * $pitch / 2, $reach + [llength $west] * $pitch + $gap)}]
set east_start [expr {$start + [llength $middle] * $pitch + $gap}]
if {$east_start + [llength $east] * $pitch > $die_width - $reach} {
  utl::error FLW 902 "the spine pins do not fit on the north edge"
}
place_row $west [expr {$start - $gap - [llength $west] * $pitch}] $pitch $die_height
place_row $middle $start $pitch $die_height
place_row $east $east_start $pitch $die_height

# engine edge
# Four tracks apart, centred on the channel between the SRAMs, where the issue
# register takes the read data.
set pitch [expr {4 * $track}]
set south [ordered [dict get $ports engine]]
place_row $south [expr {$die_width / 2 - [llength $south] * $pitch / 2}] $pitch 0
