# power of one level's final layout under the virus run's activity, cell by cell, with the clock
# network and the flops' clock pins apart

set level $::env(POWER_LEVEL)

proc fail {reason} {
  global level
  puts "FAIL power breakdown $level: $reason"
  exit 1
}

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# inputs
set database [setting POWER_DB]
set libraries [setting POWER_LIBS]
set spef [setting POWER_SPEF]
set sdc [setting POWER_SDC]
set activity_file [setting POWER_ACTIVITY]
set cells_file [setting POWER_CELLS]
set nets_file [setting POWER_NETS]
set gates_file [setting POWER_GATES]
if {![llength $libraries]} {
  fail "no Liberty file given"
}
foreach file [concat $libraries [list $database $spef $sdc $activity_file]] {
  if {$file eq "" || ![file readable $file] || [file size $file] == 0} {
    fail "missing input [expr {$file eq "" ? "(empty name)" : $file}]"
  }
}
foreach file [list $cells_file $nets_file $gates_file] {
  if {$file eq ""} {
    fail "an output table is not named"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "the layout holds no netlist"
}
read_spef $spef
read_sdc $sdc
set scene [sta::cmd_scene]

# activity of the virus window
# Each line gives a pin (instance.pin) or a port with its transitions per second and the share of
# the time it is high. The file ends with the loop that applied it in the sign-off run, which is
# not run here.
set activity [dict create]
set stream [open $activity_file]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string match foreach* $line]} {
    break
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty] ||
      ![string is double -strict $density] || ![string is double -strict $duty]} {
    close $stream
    fail "line $line_number of $activity_file can't be parsed: [string range $line 0 80]"
  }
  dict set activity [subst -nocommands -novariables $name] [list $density $duty]
}
close $stream
if {[dict size $activity] == 0} {
  fail "$activity_file gives no activity"
}

# The timer counts transitions per its own time unit.
set per_unit [sta::time_ui_sta 1.0]

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set groups [dict create]
set pin_count 0
set missing_count 0
set missing_example ""
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr pin_count
  set key [activity_key $pin]
  if {![dict exists $activity $key]} {
    incr missing_count
    set missing_example $key
    continue
  }
  dict lappend groups [dict get $activity $key] $pin
}
dict for {value pins} $groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * $per_unit}] -duty $duty
}
set port_groups [dict create]
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[get_property $port direction] eq "input" && [dict exists $activity $key]} {
    dict lappend port_groups [dict get $activity $key] $port
  }
}
dict for {value ports} $port_groups {
  lassign $value density duty
  set_power_activity -input_ports $ports -density [expr {$density * $per_unit}] -duty $duty
}
puts "POWER activity: $pin_count connected pins, $missing_count without activity[expr {$missing_count ? " (such as $missing_example)" : ""}]"
if {$missing_count > [setting POWER_UNANNOTATED_LIMIT 0]} {
  fail "$missing_count connected pins have no activity in $activity_file"
}

# kinds of cells
proc flop {master} {
  regexp {^(SDF|DFF)} [$master getName]
}

proc gate {master} {
  string match ICG* [$master getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc clean {name} {
  string map {\\ {}} $name
}

# clock network
# The network starts at the clock ports and passes every cell that is not a register or a block,
# so buffers, inverters, clock gates and clock muxes. A register's clock pin ends it. Each cell
# and clock pin below a clock gate is marked with the nearest gate above it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$block findBTerm [get_full_name $source]] ne "NULL"} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match *clk [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend clock_ports [$bterm getName]
  }
}
set clock_ports [lsort -unique $clock_ports]
if {![llength $clock_ports]} {
  fail "no clock port was found"
}

set clock_cells [dict create]
set clock_nets [dict create]
set sinks [dict create]
set leaf_nets [dict create]
set front {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend front [list [$bterm getNet] -]
  }
}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net above
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [flop $master]} {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK" || [$master isBlock]} {
          dict set sinks "[clean [$inst getName]] [[$iterm getMTerm] getName]" $above
          dict set leaf_nets [$net getName] 1
        }
        continue
      }
      if {[dict exists $clock_cells $inst]} {
        continue
      }
      dict set clock_cells $inst $above
      set below [expr {[gate $master] ? [clean [$inst getName]] : $above}]
      foreach out [output_nets $inst] {
        lappend next [list $out $below]
      }
    }
  }
  set front $next
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[flop [$inst getMaster]]} {
    incr flop_count
  }
}
set flop_sinks 0
foreach key [dict keys $sinks] {
  incr flop_sinks [flop [[$block findInst [lindex $key 0]] getMaster]]
}
puts "POWER clock network: [dict size $clock_cells] cells, [dict size $clock_nets] nets, $flop_sinks of $flop_count registers reached"
if {$flop_sinks < $flop_count} {
  fail "only $flop_sinks of $flop_count registers have a clock pin on the clock network"
}

# power as measured
proc power_of {inst} {
  global scene
  sta::instance_power [get_cells [clean [$inst getName]]] $scene
}

set measured [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  if {[get_cells -quiet [clean [$inst getName]]] eq ""} {
    continue
  }
  dict set measured $inst [power_of $inst]
}

# clock wires
# A clock net's switching power is charged to its driver, for its wires and its pins together.
set stream [open $nets_file w]
puts $stream "net\tdriver\twire_f\tpins_f"
dict for {name net} $clock_nets {
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [clean [[$iterm getInst] getName]]
    }
  }
  set sta_net [get_nets -quiet [clean $name]]
  if {$sta_net eq ""} {
    continue
  }
  puts $stream [join [list [clean $name] $driver [$sta_net wire_capacitance $scene max] [$sta_net pin_capacitance $scene max]] \t]
}
close $stream

# the clock left running
# Below every clock gate the clock is set to run at its gate's input, and the registers' other
# pins are stilled, so that a register's internal power is its clock pin's alone and each cell
# below a gate draws what it would draw ungated.
proc pin_activity {inst pin} {
  global activity
  set key "[clean [$inst getName]].$pin"
  expr {[dict exists $activity $key] ? [dict get $activity $key] : {0 0}}
}

set gates [dict create]
dict for {inst above} $clock_cells {
  if {[gate [$inst getMaster]]} {
    dict set gates [clean [$inst getName]] $inst
  }
}
set running [dict create]
dict for {name inst} $gates {
  dict set running $name [lindex [pin_activity $inst CLK] 0]
}
dict for {inst above} $clock_cells {
  if {$above eq "-"} {
    continue
  }
  set density [dict get $running $above]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isOutputSignal] || [dict exists $clock_nets [[$iterm getNet] getName]])} {
      set_power_activity -pins [get_pins "[clean [$inst getName]]/[[$iterm getMTerm] getName]"] -density [expr {$density * $per_unit}] -duty 0.5
    }
  }
}
dict for {name inst} $gates {
  set_power_activity -pins [get_pins $name/GCLK] -density [expr {[dict get $running $name] * $per_unit}] -duty 0.5
}
set clock_pins [dict create]
foreach key [dict keys $sinks] {
  lassign $key name pin
  set inst [$block findInst $name]
  if {![flop [$inst getMaster]]} {
    continue
  }
  dict set clock_pins $inst $pin
  set above [dict get $sinks $key]
  if {$above ne "-"} {
    set_power_activity -pins [get_pins $name/$pin] -density [expr {[dict get $running $above] * $per_unit}] -duty 0.5
  }
}
set stilled [dict create]
dict for {inst pin} $clock_pins {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq $pin || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict lappend stilled [lindex [pin_activity $inst $name] 1] [get_pins "[clean [$inst getName]]/$name"]
  }
}
dict for {duty pins} $stilled {
  set_power_activity -pins $pins -density 0 -duty $duty
}

# cells
set stream [open $cells_file w]
puts $stream "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tgate\tclock_density\tungated_internal_w\tungated_switching_w\toutput"
dict for {inst values} $measured {
  set master [$inst getMaster]
  set name [clean [$inst getName]]
  set kind logic
  set above -
  set density -
  set ungated {- -}
  set output -
  if {[$master isBlock]} {
    set kind block
  } elseif {[dict exists $clock_cells $inst]} {
    set kind [expr {[gate $master] ? "clock gate" : "clock"}]
    set above [dict get $clock_cells $inst]
    set output upper
    foreach net [output_nets $inst] {
      if {[dict exists $leaf_nets [$net getName]]} {
        set output leaf
      }
    }
    set ungated [lrange [power_of $inst] 0 1]
  } elseif {[dict exists $clock_pins $inst]} {
    set kind register
    set pin [dict get $clock_pins $inst]
    set above [dict get $sinks "$name $pin"]
    set density [lindex [pin_activity $inst $pin] 0]
    set ungated [lrange [power_of $inst] 0 1]
    set output 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [expr {max($output, [lindex [pin_activity $inst [[$iterm getMTerm] getName]] 0])}]
      }
    }
  }
  puts $stream [join [list $name [$master getName] $kind {*}[lrange $values 0 2] $above $density {*}$ungated $output] \t]
}
close $stream

# clock gates
set stream [open $gates_file w]
puts $stream "gate\tclock_density\tgated_density\tgated_duty\tenable_density\tenable_duty"
dict for {name inst} $gates {
  puts $stream [join [list $name [lindex [pin_activity $inst CLK] 0] {*}[pin_activity $inst GCLK] {*}[pin_activity $inst ENA]] \t]
}
close $stream
puts "POWER cells: [dict size $measured] in $cells_file, [dict size $gates] clock gates in $gates_file"
puts "power breakdown $level: done"
