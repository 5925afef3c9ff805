# virus power of one placed partition at the typical corner
# Inputs switch at IR_ACTIVITY and the timer carries it through the logic. The SRAMs' Liberty charges
# about 5 mW each, so the timer's macro power is left out and each SRAM counts 2.0 mW, as the
# specification states.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(PART_DEF)
read_sdc constraints/ahs_part_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power

set power [sta::design_power [sta::cmd_scene]]
set cells [expr {[lindex $power 3] - [lindex $power 19]}]
set total [expr {$cells * 1e3 + 2.0 * [llength $srams]}]
puts [format "POWER cells %.3f mW, %d SRAMs at 2.0 mW" [expr {$cells * 1e3}] [llength $srams]]
puts [format "POWER partition %.3f mW" $total]
