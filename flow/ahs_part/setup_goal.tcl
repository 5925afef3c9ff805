# setup goal after the routed hold repair
# The hold repair pads and sizes input paths and short paths on the routed
# wires and can leave one of them under sign-off's setup goal, since its own
# setup margin is only an aim. On each end under ROUTED_SETUP_GOAL, the hold
# cells of its worst path (hold buffers, and cells sized to hold cells) step
# to a faster cell: a lower threshold voltage, which keeps the layout, and
# then the next smaller hold cell. A step that takes the design's worst hold
# under ROUTED_HOLD_MARGIN, or under its value before the step where that is
# lower, is taken back.
proc faster_cell {master} {
  if {![regexp {^(HB|BUF)(\w+)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
    return {}
  }
  if {$vt eq "R"} {
    return "$kind${size}_ASAP7_75t_L"
  }
  if {$vt eq "L"} {
    return "$kind${size}_ASAP7_75t_SL"
  }
  if {$kind eq "HB" && [regexp {^([2-4])xp67$} $size -> strength]} {
    return "HB[expr {$strength - 1}]xp67_ASAP7_75t_R"
  }
  return {}
}

proc path_hold_cells {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[string match hold* $name] || [string match HB* [get_property $inst ref_name]]} {
      dict set found $name $inst
    }
  }
  return [dict values $found]
}

set goal $::env(ROUTED_SETUP_GOAL)
set margin $::env(ROUTED_HOLD_MARGIN)
set steps 0
set ends 0
foreach path [find_timing_paths -path_delay max -slack_max $goal -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set before [get_property $end slack_max]
  set cells [path_hold_cells $path]
  set changes {}
  incr ends
  foreach inst $cells {
    while {[get_property $end slack_max] < $goal} {
      set master [get_property $inst ref_name]
      set next [faster_cell $master]
      if {$next eq {}} {
        break
      }
      set hold_before [worst_slack -min]
      replace_cell $inst $next
      if {[worst_slack -min] < min($margin, $hold_before)} {
        replace_cell $inst $master
        lappend changes "[get_full_name $inst] kept $master for hold"
        break
      }
      lappend changes "[get_full_name $inst] $master to $next"
      incr steps
    }
  }
  utl::info FLW 951 [format "setup goal: %s from %s, %.1f to %.1f ps, %d hold cells on the path%s" \
    [get_full_name $end] [get_full_name [get_property $path startpoint]] $before [get_property $end slack_max] \
    [llength $cells] [expr {[llength $changes] ? ": [join $changes {, }]" : ""}]]
}
utl::info FLW 950 [format "setup goal: %d ends under %.1f ps, %d cell steps, setup %.1f ps, hold %.1f ps" \
  $ends $goal $steps [worst_slack -max] [worst_slack -min]]
