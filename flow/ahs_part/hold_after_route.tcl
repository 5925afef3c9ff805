# power and hold on extracted wires
# The tree and global route mend only the larger hold misses of their
# estimates. On the routed wires, whose extraction reads within about a
# picosecond of sign-off's, spare setup slack is given back as higher
# threshold voltages, and hold is then repaired with the margin that sign-off
# and flat timing need (runs/partition_hold.rst).
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. common port_reference.tcl]
set ::port_reference_corner slow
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

proc report_routed {label} {
  set holds 0
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
    if {[string match *_SL $master]} {
      incr slvt
    }
    incr cells
  }
  utl::info FLW 920 [format "%s: setup %.1f ps, hold %.1f ps, %d hold buffers, %d SLVT cells of %d" \
    $label [worst_slack -max] [worst_slack -min] $holds $slvt $cells]
}

# One round of changes on the routed layout. Only new and resized cells move
# when they are legalized, and the nets of new, removed, moved and resized
# cells are routed again, so the other routes stay as they are.
proc routed_change {label change} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master([$inst getName]) [[$inst getMaster] getName]
    set place([$inst getName]) [$inst getLocation]
    set nets([$inst getName]) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets([$inst getName]) [$net getName]
      }
    }
  }

  global_route -start_incremental
  uplevel #0 $change

  set touched {}
  set locked {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master($name)]} {
      incr moved
    } elseif {[regsub {_(R|L|SL)$} $master($name) {}] eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
      && $place($name) eq [$inst getLocation]} {
      # another threshold voltage has the same layout
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      unset master($name)
      continue
    } else {
      unset master($name)
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [array names master] {
    foreach net $nets($name) {
      dict set touched $net 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 921 "$label: $moved cells added, [array size master] removed, moved or resized, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_$label.rpt -verbose 1
  routed_parasitics 5_2_route_$label
  report_routed $label
}

routed_parasitics 5_2_route_extracted

# The mean clock arrival is measured again on the extracted wires, for the
# register that the port budgets count from.
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
report_routed "routed"

# threshold voltages, which keep their layout
# The flow's timer reads the outputs 27 to 37 ps off sign-off, so the cells
# from each output back to its register keep their flavour, and the outputs
# are not judged in the swap.
proc output_path_cells {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # the timer's names carry no escapes
    lappend found [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$depth > 0 && [regexp {^(INV|BUF|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend found {*}[output_path_cells $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set ::vt_kept {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach name [output_path_cells [$bterm getNet] 4] {
      dict set ::vt_kept $name 1
    }
  }
}
set output_allowance_kept $::port_output_allowance
set ::port_output_allowance 1000
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 931 "[dict size $::vt_kept] cells of the output paths keep their flavour"
source [file join [file dirname [info script]] .. common vt_swap.tcl]
set ::port_output_allowance $output_allowance_kept
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
report_routed "threshold swap"

# Higher thresholds lengthen the flops' hold times, so hold is repaired after
# the swap. Flat timing counts an input's minimum delay from another
# partition's flop, clocked down another branch of the top's trunk with its own
# derates, so the input paths are padded for that too (PORT_HOLD_ALLOWANCE).
# Hold is judged at the fast corner, whose port budgets count from another
# register than the slow corner's.
set ::port_reference_corner fast
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
# The crossbar's deliveries and grant come from another partition's request
# register through the crossbar's multiplexer and both halves of the spine,
# whose shortest path is far longer than the allowance, and their 198 and
# 418 ps of setup cannot carry the padding.
set padded [all_inputs -no_clocks]
foreach port [get_ports {mig_in_* mig_out_grant}] {
  set padded [lsearch -all -inline -not -exact $padded $port]
}
set_input_delay {*}$outside -min [expr {-$::env(PORT_HOLD_ALLOWANCE)}] $padded
routed_change hold {
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_HOLD_SETUP_MARGIN) \
    {*}$::env(ROUTER_HOLD_OPTIONS) -verbose
}

# Routing the first round's nets again moves hold by up to 14 ps on some of
# them, so a second round mends what they took back.
routed_change hold_again {
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_HOLD_SETUP_MARGIN) \
    {*}$::env(ROUTER_HOLD_OPTIONS) -verbose
}

# the ends that the hold repair left under sign-off's setup goal
routed_change setup_goal {
  source [file join [file dirname [info script]] setup_goal.tcl]
}
