uplevel #0 [list source $::env(TOP_FLOW_DIR)/plan.tcl]

# partitions
# The south row stands in R0 and the north row in MX, so every partition has its engine edge outward
# and its spine edge on the spine.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ahs_part"} {
    continue
  }
  regexp {u_part([0-7])$} [$inst getName] -> index
  set orientation [expr {$index < 4 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [plan_origin $index] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# port registers
# The mesh ports leave the block a third of the cycle, so the mesh receivers (input registers, buffers
# and credit registers) keep to the west end of the spine next to their pins, and the AHB-Lite
# registers to the east end next to theirs. Their logic follows them.
proc port_region {name pattern x0 x1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $::plan_spine_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $::plan_spine_y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 940 "region $name holds $members cells between x = $x0 and $x1 um"
}
port_region mesh_receive u_mesh_receive* 0 60
port_region ahb_registers u_ahb_regs* [expr {$::plan_die_w - 40}] $::plan_die_w
