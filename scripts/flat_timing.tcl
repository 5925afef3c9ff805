# flat timing of both levels in one mode (FLAT_MODE) at one corner (FLAT_CORNER)

set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set failures {}
set paths_shown [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]

proc fail {reason} {
  global failures label
  lappend failures $reason
  puts "FAIL flat timing $label: $reason"
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "flat timing $label: FAIL ([llength $failures] findings)"
    exit 1
  }
  puts "flat timing $label: PASS"
  exit 0
}

# inputs
set lefs [expr {[info exists ::env(FLAT_LEFS)] ? $::env(FLAT_LEFS) : {}}]
set libraries $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set sdc $::env(FLAT_SDC)
if {![llength $libraries]} {
  fail "no Liberty file given"
}
foreach file [list {*}$lefs {*}$libraries $top_netlist $part_netlist $top_spef $part_spef $sdc] {
  if {$file eq "" || ![file readable $file]} {
    fail "missing input [expr {$file eq "" ? "(empty name)" : $file}]"
  }
}
if {[llength $failures]} {
  finish
}

# netlists of both levels
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $part_netlist
link_design -hier $::env(FLAT_TOP)

# A link with LEF gives each copy of a module a name of its own, such as ahs_part_u_part1.
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match $::env(FLAT_PART) [get_property $cell ref_name]] || [string match $::env(FLAT_PART)_* [get_property $cell ref_name]]} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
puts "FLAT $label partitions [llength $partitions]: [join $partitions {, }]"
if {![llength $partitions]} {
  fail "no instance of $::env(FLAT_PART) in $::env(FLAT_TOP)"
  finish
}

# parasitics of the top, then of the partition once for each instance
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $part_spef
}

# unannotated drivers
# A driver without parasitics is counted against the limit unless its net has no load, or the driver
# is a tie cell. Such nets carry no transition, and extraction may leave them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation "\n"]
set whole_at [lsearch -regexp $lines {^Found [0-9]+ unannotated drivers}]
set part_at [lsearch -regexp $lines {^Found [0-9]+ partially unannotated drivers}]
if {$whole_at < 0 || $part_at < $whole_at} {
  fail "report_parasitic_annotation not understood"
  finish
}
regexp {^Found ([0-9]+)} [lindex $lines $whole_at] -> whole_count
regexp {^Found ([0-9]+)} [lindex $lines $part_at] -> partial_count
set unannotated [lmap line [lrange $lines $whole_at+1 $part_at-1] { string trim $line }]
set unannotated [lsearch -all -inline -not -exact $unannotated ""]
if {[llength $unannotated] != $whole_count} {
  fail "report_parasitic_annotation names [llength $unannotated] drivers and counts $whole_count"
}

set constant 0
set unloaded 0
set timed {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set cell [get_cells -of_objects $pin]
    if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
      incr constant
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "unannotated driver $name not found in the design"
      continue
    }
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend timed $name
  }
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "FLAT $label parasitics [llength $timed] loaded drivers without parasitics (limit $limit), $partial_count in part;\
  $constant tie cells and $unloaded drivers without load left out"
if {[llength $timed] > $limit || $partial_count > 0} {
  fail "[llength $timed] loaded drivers without parasitics and $partial_count in part, such as\
    [join [lrange [concat $timed [lmap line [lrange $lines $part_at+1 end] { string trim $line }]] 0 4] {, }]"
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's constraints derate its SRAMs by 10% for their typical-only Liberty. The top's modes
# do not name them, so the flat view restates that derate.
set srams [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# slack
set figures {}
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20 || ![string is double -strict $total]} {
    fail "no $name figure ($worst, $total)"
    continue
  }
  lappend figures [format "%s %.1f ps total %.1f ps" $name $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps, total %.1f ps" $name $worst $total]
  }
}
puts "FLAT $label [join $figures {, }]"

# registers without a clock
set registers [llength [all_registers -clock_pins]]
set clocked [llength [all_registers -clock_pins -clock [all_clocks]]]
puts "FLAT $label registers [expr {$registers - $clocked}] of $registers without a clock"
if {$clocked < $registers || $registers == 0} {
  fail "[expr {$registers - $clocked}] of $registers registers have no clock"
}

# clock insertion at registers
# The insertion delay of a register is the middle of its early and late clock arrival.
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  dict values $found
}

proc insertion {what pins} {
  global label port_times
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend times [get_name $clock] [expr {($early + $late) / 2}]
    }
  }
  if {[string match "ports *" $what]} {
    dict for {clock values} $times {
      dict lappend port_times $clock {*}$values
    }
  }
  dict for {clock values} $times {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FLAT %s clock %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $label $what $clock [llength $values] $least $most $mean [expr {$most - $least}]]
  }
  dict size $times
}

proc path_ends {args} {
  find_timing_paths {*}$args -path_delay max -group_path_count 100000000
}

# registers on the top's port paths, by interface
set port_times {}
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  regexp {^[A-Za-z]+[0-9]*} [get_full_name $port] group
  dict lappend groups $group $port
}
set port_groups 0
dict for {group ports} $groups {
  set pins {}
  set from [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set to [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  if {[llength $from]} {
    foreach end [path_ends -from $from -endpoint_path_count 1] {
      lappend pins [get_property $end endpoint]
    }
  }
  if {[llength $to]} {
    foreach end [path_ends -to $to -endpoint_path_count 100000000 -unique_paths_to_endpoint] {
      lappend pins [get_property $end startpoint]
    }
  }
  if {[insertion "ports $group" [clock_pins $pins]]} {
    incr port_groups
  } else {
    puts "FLAT $label clock ports $group: no timed path to a register"
  }
}
if {!$port_groups} {
  fail "no port of $::env(FLAT_TOP) has a timed path to a register"
}

# The port budgets count from the mean clock arrival at these registers, so each must lie within 5%
# of its clock's period or 30 ps of that mean, whichever is wider, as the kit's sign-off holds a
# single level's port registers.
dict for {clock values} $port_times {
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max(0.05 * $period, 30.0)}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  puts [format "FLAT %s port registers %s: %d registers, mean %.1f ps, farthest %.1f ps from it, bound %.1f ps" \
    $label $clock [llength $values] $mean $worst $bound]
  if {$worst > $bound} {
    fail [format "port registers of %s lie up to %.1f ps from their mean, more than %.1f ps" $clock $worst $bound]
  }
}

# registers on the partitions' pin paths, inside each partition
foreach instance $partitions {
  set pins {}
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  foreach end [path_ends -through $inputs -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[string first $instance/ [get_full_name $pin]] == 0} {
      lappend pins $pin
    }
  }
  foreach end [path_ends -through $outputs -endpoint_path_count 100000000 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[string first $instance/ [get_full_name $pin]] == 0} {
      lappend pins $pin
    }
  }
  if {![insertion "pins $instance" [clock_pins $pins]]} {
    fail "no timed path through the pins of $instance reaches one of its registers"
  }
}

# all registers of each level
set top_pins {}
set part_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
    lappend part_pins $pin
  } else {
    lappend top_pins $pin
  }
}
insertion "all top" $top_pins
insertion "all partitions" $part_pins

# spine stage and partition clock pins
set stage_pins {}
foreach pin $top_pins {
  if {[string match u_spine_stage.* [get_full_name $pin]]} {
    lappend stage_pins $pin
  }
}
if {![insertion "unit u_spine_stage" $stage_pins]} {
  puts "FLAT $label clock unit u_spine_stage: no register"
}
foreach instance $partitions {
  set pin [get_pins $instance/core_clk]
  puts [format "FLAT %s clock pin %s/core_clk: arrival %.1f to %.1f ps" $label $instance \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# crossbar turns
# The owners' turn masks take the homes' waiting bits and send the turns back, so their paths
# cross half the spine each way.
proc worst_of {delay args} {
  if {[catch {find_timing_paths -path_delay $delay {*}$args -group_path_count 1} paths] || ![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}
set turn_registers [get_cells -quiet u_migration_xbar.above*]
set turn_routes [list "into the turn masks" [list -to $turn_registers] \
  "from the turn masks" [list -from $turn_registers] \
  "through mig_out_wait" [list -through [get_pins -quiet u_part*/mig_out_wait*]] \
  "through mig_out_turn" [list -through [get_pins -quiet u_part*/mig_out_turn*]]]
foreach {side name} {max setup min hold} {
  set figures {}
  foreach {route selection} $turn_routes {
    set worst [worst_of $side {*}$selection]
    if {![string is double -strict $worst]} {
      fail "no $name path $route"
      continue
    }
    lappend figures [format "%s %.1f ps" $route $worst]
  }
  puts "FLAT $label crossbar turn $name: [join $figures {, }]"
}

# worst paths
report_checks -path_delay max -group_path_count $paths_shown -format end
report_checks -path_delay min -group_path_count $paths_shown -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

finish
