# threshold voltage swap on a routed layout
# Each SLVT cell becomes LVT, and each LVT cell RVT, where setup keeps
# VT_SWAP_SETUP_MARGIN at the slow corner. Cells go in batches from the one
# with the most setup slack down, and the design is timed after each batch. A
# batch that breaks the margin is taken back and tried again in halves, so
# that the cells of one tight path are left as they are. The flavours share
# their layout, so no wire changes. Clock tree cells and clock gates keep
# their flavour, since the tree's balance rests on them.
proc vt_next {master} {
  if {[regsub {_SL$} $master {_L} next]} {
    return $next
  }
  if {[regsub {_L$} $master {_R} next]} {
    return $next
  }
  return {}
}

proc vt_candidates {margin} {
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[vt_next $master] eq {} || [string match clkbuf* $name] || [string match ICG* $master]
        || [string match sram_clock* $name] || [dict exists $::vt_kept $name]} {
      continue
    }
    set slack {}
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne {} && $pin_slack ne "INF" && ($slack eq {} || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {$slack ne {} && $slack > $margin} {
      lappend candidates [list $inst $master $slack]
    }
  }
  return [lsort -real -decreasing -index 2 $candidates]
}

proc vt_try {batch margin} {
  foreach cell $batch {
    lassign $cell inst master
    replace_cell $inst [vt_next $master]
  }
  if {[worst_slack -max] >= $margin} {
    return [llength $batch]
  }
  foreach cell $batch {
    lassign $cell inst master
    replace_cell $inst $master
  }
  if {[llength $batch] <= $::vt_smallest_batch} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  return [expr {[vt_try [lrange $batch 0 [expr {$half - 1}]] $margin] + [vt_try [lrange $batch $half end] $margin]}]
}

# Cells named in ::vt_kept keep their flavour as well.
if {![info exists ::vt_kept]} {
  set ::vt_kept {}
}
set ::vt_smallest_batch 16
set margin $::env(VT_SWAP_SETUP_MARGIN)
foreach step {1 2} {
  set candidates [vt_candidates $margin]
  set swapped 0
  for {set first 0} {$first < [llength $candidates]} {incr first 2000} {
    incr swapped [vt_try [lrange $candidates $first [expr {$first + 1999}]] $margin]
  }
  utl::info FLW 930 [format "threshold swap %d: %d of %d cells, setup %.1f ps, hold %.1f ps" \
    $step $swapped [llength $candidates] [worst_slack -max] [worst_slack -min]]
}
