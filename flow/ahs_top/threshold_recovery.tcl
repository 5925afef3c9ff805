set block [ord::get_db_block]
set db [ord::get_db]
set ::setup_floor $::env(THRESHOLD_SETUP_FLOOR_PS)
set ::hold_floor $::env(THRESHOLD_HOLD_FLOOR_PS)

# extracted parasitics
# The flavours of a cell share its footprint and pins in ASAP7, so a swap moves no wire, and the
# parasitics stay valid through every batch.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/threshold_recovery.spef
write_spef $spef
read_spef $spef

# ends under a floor, with their slack
proc ends_under {delay floor} {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

proc kept {before after} {
  dict for {name slack} $after {
    if {![dict exists $before $name] || $slack < [dict get $before $name] - 0.05} {
      return 0
    }
  }
  return 1
}

proc swap {names from to} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [regsub "_$from\$" $master "_$to"]]
  }
}

# A batch stays only if no end falls under a floor that it met before, and no end under a floor gets
# worse. A batch that fails is halved until its parts pass or hold a few cells.
proc try_batch {names from to} {
  swap $names $from $to
  set setup_after [ends_under max $::setup_floor]
  set hold_after [ends_under min $::hold_floor]
  if {[kept $::setup_before $setup_after] && [kept $::hold_before $hold_after]} {
    set ::setup_before $setup_after
    set ::hold_before $hold_after
    return [llength $names]
  }
  swap $names $to $from
  if {[llength $names] <= 8} {
    return 0
  }
  set half [expr {[llength $names] / 2}]
  expr {[try_batch [lrange $names 0 [expr {$half - 1}]] $from $to] + [try_batch [lrange $names $half end] $from $to]}
}

# clock cells
# The clock tree and the clock muxes keep their cells, since they set the balance with the partitions.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

set ::setup_before [ends_under max $::setup_floor]
set ::hold_before [ends_under min $::hold_floor]
utl::info FLW 990 [format "threshold recovery from setup %.1f ps and hold %.1f ps, %d ends under %s ps of setup, %d under %s ps of hold" \
  [worst_slack -max] [worst_slack -min] [dict size $::setup_before] $::setup_floor [dict size $::hold_before] $::hold_floor]

foreach {from to} {SL L L R} {
  # candidates by the setup slack through them, most first
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || [$inst isDoNotTouch] || ![string match *_ASAP7_75t_$from [[$inst getMaster] getName]]} {
      continue
    }
    if {[$db findMaster [regsub "_$from\$" [[$inst getMaster] getName] "_$to"]] eq "NULL"} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    set slack 1e9
    foreach pin $outputs {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$slack > $::setup_floor} {
      lappend candidates [list $slack $name]
    }
  }
  set candidates [lmap candidate [lsort -real -decreasing -index 0 $candidates] { lindex $candidate 1 }]
  set swapped 0
  set batch 400
  for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
    incr swapped [try_batch [lrange $candidates $first [expr {$first + $batch - 1}]] $from $to]
  }
  utl::info FLW 991 [format "%d of %d %s cells moved to %s, setup %.1f ps, hold %.1f ps" \
    $swapped [llength $candidates] $from $to [worst_slack -max] [worst_slack -min]]
}
file delete $spef
