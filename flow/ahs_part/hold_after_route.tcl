# hold on extracted wires
# The tree and global route mend only the misses of their estimates. Hold is
# repaired here once more against the routed wires, whose extraction reads
# within about a picosecond of sign-off's, with the margin that sign-off and
# flat timing need (ROUTED_HOLD_MARGIN, derived in runs/partition_hold.rst).
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X

proc routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_routed_slack {label} {
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
  }
  utl::info FLW 920 [format "%s: setup %.1f ps, hold %.1f ps, %d hold buffers" $label \
    [worst_slack -max] [worst_slack -min] $holds]
}

routed_parasitics 5_2_route_extracted
report_routed_slack "routed"

# hold buffers
# Only new cells move when they are legalized, so the routes of the other
# cells stay as they are and the router mends the touched nets alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set old([$inst getName]) 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0 {*}$::env(ROUTER_HOLD_OPTIONS) -verbose

set added {}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists old([$inst getName])]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets on either side of each new buffer are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 921 "[llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1

routed_parasitics 5_2_route_hold
report_routed_slack "after the hold repair"
