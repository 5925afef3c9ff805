# static IR map of the top at the estimated virus power, typical corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# partition abstract
# The analysis sinks a block's current at the middle of each of its supply pin shapes, which would
# put each partition's whole load on one column. Its cells draw current over its whole area, so the
# map reads a copy of the abstract whose supply straps are cut into overlapping pieces of about 5 um,
# each of which takes an equal share.
set folder $::env(IR_FOLDER)
set in [open $::env(PART_LEF)]
set out [open $folder/ahs_part_ir.lef w]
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
      set right [expr {min($x1, $left + $step + 0.1)}]
      puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
read_lef $folder/ahs_part_ir.lef
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*]] {
  read_liberty $library
}
read_def $::env(FLOORPLAN_DEF)
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

# M8 and M9 take the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

uplevel #0 [list source $::env(TOP_FLOW_DIR)/plan.tcl]

# top cells
# The floorplan leaves the top's own cells unplaced, so a first placement spreads them for the map and
# puts them on the rows, where their supply pins meet the rails. The port regions serve timing alone,
# and this placement leaves them out.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  global_placement -skip_io -density 0.6
  detailed_placement
}
estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power
set top_power [lindex [sta::design_power [sta::cmd_scene]] 3]

# partitions
set part_power [expr {$::env(PART_POWER_MW) * 1e-3}]
set partitions [get_cells -filter "ref_name == ahs_part" *]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $part_power
}
puts [format "POWER top cells %.3f mW, partitions %d x %.3f mW, total %.3f mW" [expr {$top_power * 1e3}] \
  [llength $partitions] [expr {$part_power * 1e3}] [expr {($top_power + [llength $partitions] * $part_power) * 1e3}]]

set toml [open $folder/power_sources.toml w]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set points [plan_bump_points $net]
  set sources [open $folder/$net.sources.csv w]
  foreach point $points {
    puts $sources [join [list {*}$point 0.1 $volts] ,]
  }
  close $sources
  puts $toml "sources.$net = \[[join [lmap point $points { format {["M9", %s, %s]} {*}$point }] {, }]\]"
  puts [format "IR %s fed at %d points under %d bumps" $net [llength $points] [llength [plan_bumps $net]]]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $folder/$net.sources.csv -voltage_file $folder/$net.voltage.csv
}
close $toml

# worst drop per net and per partition against the top grid's share
foreach {net nominal} {VDD 0.7 VSS 0.0} {
  set in [open $folder/$net.voltage.csv]
  gets $in
  set worst 0.0
  set where ""
  set partition_drops {}
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {[string match u_part* $inst]} {
      lappend partition_drops [format "%s %.2f" $inst [expr {$drop / 0.7 * 100}]]
    }
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $in
  puts [format "IR %s worst %.3f mV, %.3f%% of 0.7 V (limit %s%%), at %s" $net [expr {$worst * 1e3}] \
    [expr {$worst / 0.7 * 100}] $::env(IR_LIMIT_PCT) $where]
  puts "IR $net partitions (%): [join [lsort $partition_drops] {, }]"
}

# pictures of the drop on M6, where the partitions' supply pins meet the top grid
set ::ir_pictures [lmap net {VDD VSS} { list $net $folder/ahs_top_ir_[string tolower $net].png }]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  foreach picture $::ir_pictures {
    lassign $picture net file
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M6
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    save_image -width 1600 $file
  }
} false
