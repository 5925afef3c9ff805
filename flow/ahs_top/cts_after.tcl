set block [ord::get_db_block]
set ::corner [lindex $::env(CORNERS) 0]
estimate_parasitics -placement

# mean clock arrival at the slow corner, or at the one given, midway between early and late
proc mean_arrival {pins clock {corner ""}} {
  if {$corner eq ""} {
    set corner $::corner
  }
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 960 "no rising $clock edge reaches [get_full_name [lindex $pins 0]]"
  }
  expr {$sum / $count}
}

# buffers ahead of the given pins until they are late by about lead ps at the slow corner, or, with
# a stop of 1, by no more than lead
proc delay_pins {names clock lead label {stop 0.5}} {
  set count 0
  set step 20.0
  set location [lmap value [[[sta::sta_to_db_pin [get_pins [lindex $names 0]]] getInst] getLocation] {
    ord::dbu_to_microns $value
  }]
  while {$lead > $step * $stop && $count < 24} {
    set before [mean_arrival [get_pins [lindex $names 0]] $clock]
    set buffer [insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins [get_pins $names] \
      -location $location -buffer_name $label -net_name $label]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set step [expr {[mean_arrival [get_pins [lindex $names 0]] $clock] - $before}]
    set lead [expr {$lead - $step}]
    incr count
  }
  utl::info FLW 961 "$count buffers ahead of [lindex $names 0] for $clock, [format %.1f $lead] ps left"
}

# insertion delay of the partition's slow view at the slew of its clock pin, midway between its
# earliest and its latest flop
proc view_insertion_delay {slew} {
  set stream [open [lindex $::env(PART_LIB_SLOW) 0]]
  set lines [split [read $stream] \n]
  close $stream
  set templates [dict create]
  set tables [dict create]
  set clock_pin 0
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      set current $template
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> index] && [info exists current]} {
      dict set templates $current [split $index ,]
      unset current
    } elseif {[regexp {pin\("(\w+)"\)} $line -> pin]} {
      set clock_pin [expr {$pin eq "core_clk"}]
    } elseif {$clock_pin && [regexp {timing_type : (\w+_clock_tree_path)} $line -> type]} {
      set table_type $type
    } elseif {[info exists table_type] && [regexp {cell_rise\((\w+)\)} $line -> template]} {
      set table_template $template
    } elseif {[info exists table_template] && [regexp {values\("([^"]*)"} $line -> values]} {
      dict set tables $table_type [list $table_template [split $values ,]]
      unset table_type table_template
    }
  }
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $tables $type]} {
      utl::error FLW 962 "the slow view gives no $type at core_clk"
    }
    lassign [dict get $tables $type] template values
    set delay [lindex $values end]
    if {$template ne "scalar"} {
      set index [dict get $templates $template]
      for {set point 1} {$point < [llength $index]} {incr point} {
        if {$slew <= [lindex $index $point]} {
          set x0 [lindex $index [expr {$point - 1}]]
          set y0 [lindex $values [expr {$point - 1}]]
          set delay [expr {$y0 + double($slew - $x0) / ([lindex $index $point] - $x0) * ([lindex $values $point] - $y0)}]
          break
        }
      }
    }
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# partition clock trunk
# The partitions' clock pins, taken off the core clock net before the tree was built, get a trunk
# of their own from the core mux. The side that comes early then gets buffers at its root, until
# the top's registers lead the partitions' flops, which sit behind their pins by the slow view's
# insertion delay, by TOP_PARTITION_LEAD_PS on average.
set root_net [$block findNet $::core_clock_net]
set top_roots [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
set mux [[$root_net getFirstOutput] getInst]
lassign [$mux getLocation] mux_x mux_y
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)] clkbuf_partition_trunk]
set trunk_net [odb::dbNet_create $block clknet_partition_trunk]
$trunk_net setSigType CLOCK
[$trunk_buffer findITerm A] connect $root_net
[$trunk_buffer findITerm Y] connect $trunk_net
foreach name $::partition_clock_pins {
  [[$block findInst $name] findITerm core_clk] connect $trunk_net
}
place_inst -name [$trunk_buffer getName] -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
detailed_placement
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [$trunk_net getName]
estimate_parasitics -placement

set top_pins {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "ahs_part"} {
    lappend top_pins $pin
  }
}
set partition_pins [get_pins [lmap name $::partition_clock_pins { string cat $name /core_clk }]]
set slew [tcl::mathfunc::max {*}[lmap pin $partition_pins { get_property $pin slew_max_rise }]]
set insertion [view_insertion_delay $slew]
set top_mean [mean_arrival $top_pins core_clk]
set partition_mean [mean_arrival $partition_pins core_clk]
utl::info FLW 963 [format "core_clk at the %s corner: top registers %.1f ps, partition pins %.1f ps, their flops %.1f ps later" \
  $::corner $top_mean $partition_mean $insertion]
set lead [expr {$top_mean - $partition_mean - $insertion + $::env(TOP_PARTITION_LEAD_PS)}]
if {$lead > 0} {
  delay_pins [list [$trunk_buffer getName]/A] core_clk $lead clkbuf_partition_delay
} else {
  delay_pins $top_roots core_clk [expr {-$lead}] clkbuf_register_delay
}

# mesh input leaves
# The registers that capture the mesh ports sit at the west end of the tree's longest branch, behind
# the mean, and each of their 192 ends took about 72 ps of hold buffers at FF. Their leaves take their
# input higher up the tree, a buffer at a time, which clocks them earlier by those buffers' delay and
# keeps the common clock path of the paths into the mesh receivers' buffer entries.
proc mesh_input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[mesh_input_registers [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}
set mesh_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^mesh[0-9]_(msg|valid)} [$bterm getName]]} {
    lappend mesh_registers {*}[mesh_input_registers [$bterm getNet]]
  }
}
set mesh_pins [get_pins [lmap inst [lsort -unique $mesh_registers] { string cat [$inst getName] /CLK }]]
set mesh_leaves {}
foreach inst [lsort -unique $mesh_registers] {
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    dict set mesh_leaves [[$leaf getInst] getName] 1
  }
}

# one level at a time, while the lead at FF is short of TOP_MESH_INPUT_LEAD_PS, and a level that
# takes the lead at SS past TOP_MESH_INPUT_LEAD_LIMIT_PS is taken back
proc mesh_lead {pins others corner} {
  expr {[mean_arrival $others core_clk $corner] - [mean_arrival $pins core_clk $corner]}
}
set levels 0
set lead_before [list [mesh_lead $mesh_pins $top_pins slow] [mesh_lead $mesh_pins $top_pins fast]]
while {[mesh_lead $mesh_pins $top_pins fast] < $::env(TOP_MESH_INPUT_LEAD_PS)} {
  set undo {}
  foreach name [dict keys $mesh_leaves] {
    set input [[$block findInst $name] findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set grandparent [[[$parent getInst] findITerm A] getNet]
    if {$grandparent eq $root_net} {
      continue
    }
    lappend undo $input [$input getNet]
    $input disconnect
    $input connect $grandparent
  }
  estimate_parasitics -placement
  if {![llength $undo] || [mesh_lead $mesh_pins $top_pins slow] > $::env(TOP_MESH_INPUT_LEAD_LIMIT_PS)} {
    foreach {input net} $undo {
      $input disconnect
      $input connect $net
    }
    estimate_parasitics -placement
    break
  }
  incr levels
}
utl::info FLW 965 [format "%d mesh input leaves moved up by %d levels; lead of the mesh input registers %.1f and %.1f ps before, %.1f and %.1f ps after (slow and fast)" \
  [dict size $mesh_leaves] $levels {*}$lead_before [mesh_lead $mesh_pins $top_pins slow] [mesh_lead $mesh_pins $top_pins fast]]

# scan clock between the muxes
# In a capture cycle of shift the core registers take data from the fabric registers on the same
# scan_clk edge, and the other way round. The core side has just moved, so the scan_clk input of the
# earlier mux gets buffers until the two trees meet again. The buffers stop short rather than go
# beyond, since in shift the AHB-Lite inputs count from the mean arrival of all registers, and a
# fabric tree 8 ps late failed their hold at FF by as much.
set fabric_pins [all_registers -clock fabric_clk -rise_clock fabric_clk -edge_triggered -clock_pins]
set lead [expr {[mean_arrival $top_pins scan_clk] - [mean_arrival $fabric_pins scan_clk]}]
set early_clock [expr {$lead > 0 ? "fabric_clk" : "core_clk"}]
foreach pin $::scan_mux_pins($early_clock) {
  delay_pins [list $pin] scan_clk [expr {abs($lead)}] clkbuf_scan_delay 1
}
detailed_placement
estimate_parasitics -placement

# clock ports
# Sign-off wants a buffer between every switching port and its logic. The tree buffers the long runs
# from the south edge, but fabric_clk enters beside its mux, which it would drive directly.
foreach port {core_clk fabric_clk scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set buffer [insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]] \
      -buffer_name clkbuf_port_$port -net_name clknet_port_$port]
    set_dont_touch $buffer
    utl::info FLW 964 "buffer at the $port port"
  }
}
source $::env(TOP_FLOW_DIR)/output_buffers.tcl
detailed_placement
estimate_parasitics -placement

source $::env(SCAN_RESTITCH_TCL)

# timing repair against the built tree
# The port budgets count from the tree's mean arrival, so the constraints are read again now that the
# tree exists. The muxes stay as they are, since each is a stage of its clock tree.
set_dont_touch [get_cells [list $::clock_mux(core_clk) $::clock_mux(fabric_clk)]]
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set global_route_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper -setup
# Hold is padded with the kit's hold cells, which the list of barred cells leaves out elsewhere: the
# mesh inputs need about 78 ps each, which took six buffers per input, and one or two hold cells give it.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
set ::env(HOLD_SLACK_MARGIN) $global_route_margin
detailed_placement
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_report.tcl
