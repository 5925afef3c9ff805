# static drop of a routed level at the power of a sign-off run, with or without added straps
# Every instance draws its power from IR_POWER (the run's power/instances.tsv), and every instance of
# a master in IR_MACRO_MW ("name mW ...") that much more, as the run's [power] settings add it. A
# level with bumps (IR_BUMPS = 1) is fed at the bump points of flow/ahs_top/plan.tcl, any other at
# its supply pins. IR_SPREAD_LEF, where set, is written as a copy of the hardened block's abstract
# whose supply straps are cut into pieces of about 5 um, so that its current enters over its area.

proc fail {message} {
  puts "FAIL ir estimate: $message"
  exit 1
}

foreach name {IR_LEFS IR_DEF IR_POWER IR_FOLDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(IR_LEFS) [list $::env(IR_DEF) $::env(IR_POWER)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
set folder $::env(IR_FOLDER)
file mkdir $folder
set platform $::env(FLOW_HOME)/platforms/asap7

# layout
foreach lef $::env(IR_LEFS) {
  if {[info exists ::env(IR_SPREAD_LEF)] && [string match *ahs_part.lef $lef]} {
    set in [open $lef]
    set out [open $::env(IR_SPREAD_LEF) w]
    set supply 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply [expr {$pin in {VDD VSS}}]
      }
      if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] && $x1 - $x0 > 20} {
        set pieces [expr {int(($x1 - $x0) / 5)}]
        set step [expr {($x1 - $x0) / $pieces}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
          set left [expr {$x0 + $piece * $step}]
          puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y0 [expr {min($x1, $left + $step + 0.1)}] $y1]
        }
        continue
      }
      puts $out $line
    }
    close $in
    close $out
    set lef $::env(IR_SPREAD_LEF)
  }
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# resistance
# The analysis reads each layer's sheet resistance from the technology, which the kit's LEF leaves
# out. It is the platform's wire resistance per um at the layer's minimum width (kohm per um in the
# platform's settings), with the extraction rules' figures for M8 and M9 as in the flow's final
# report, and the platform's resistance per cut for the vias.
set stream [open $platform/setRC.tcl]
set settings [read $stream]
close $stream
append settings "\nset_layer_rc -layer M8 -resistance 8.4e-3\nset_layer_rc -layer M9 -resistance 8.9e-3\n"
foreach {line kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $settings] {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$kohms * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
  } else {
    $layer setResistance [expr {$kohms * 1e3}]
  }
}

if {[info exists ::env(IR_ADDITIONS)] && $::env(IR_ADDITIONS) ne ""} {
  source $::env(IR_ADDITIONS)
}

# power per instance
set power [dict create]
set stream [open $::env(IR_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $stream
set extra [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {}}]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
  set master [[$inst getMaster] getName]
  if {[dict exists $extra $master]} {
    set watts [expr {$watts + [dict get $extra $master] * 1e-3}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "IR power %.3f mW" [expr {$total * 1e3}]]

# feeds and analysis
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[info exists ::env(IR_BUMPS)] && $::env(IR_BUMPS)} {
    uplevel #0 [list source $::env(TOP_FLOW_DIR)/plan.tcl]
    set sources [open $folder/$net.sources.csv w]
    foreach point [plan_bump_points $net] {
      puts $sources [join [list {*}$point 0.1 $volts] ,]
    }
    close $sources
    analyze_power_grid -net $net -vsrc $folder/$net.sources.csv -voltage_file $folder/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv
  }
}

# worst drop of each net
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set worst 0.0
  set where ""
  set stream [open $folder/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $stream
  puts [format "IR %s worst %.3f mV, %.3f%% of 0.7 V, at %s" $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
}
