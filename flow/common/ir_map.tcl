# static IR drop of a placed DEF at the typical corner, per supply pin
# The cells' power comes from the timer at a switching activity of IR_ACTIVITY on
# the inputs. Each SRAM counts SRAM_POWER_MW; its Liberty (SRAM_LIB) is the copy
# without power tables.
# The supplies are fed where the parent's straps cross the M6 pins, every
# IR_SOURCE_TRACKS tracks.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*]] {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)
read_def $::env(PLACED_DEF)
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

if {[info exists ::env(IR_GRID)]} {
  pdngen -ripup
  source $::env(IR_GRID)
  pdngen
}

estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power

set sram_power [expr {$::env(SRAM_POWER_MW) * 1e-3}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
set_pdnsim_source_settings -strap_track_pitch $::env(IR_SOURCE_TRACKS)

set folder $::env(IR_FOLDER)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $folder/$net.voltage.csv
}

# die size for the pictures
set die [[ord::get_db_block] getDieArea]
puts [format "IR die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# worst drop per net against the limit
foreach net {VDD VSS} {
  set in [open $folder/$net.voltage.csv]
  gets $in
  set nominal [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set worst 0.0
  set where ""
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $in
  puts [format "IR %s worst %.3f mV, %.3f%% of 0.7 V (limit %s%%), at %s" $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $::env(IR_LIMIT_PCT) $where]
}
