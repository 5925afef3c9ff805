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

# regions along the spine
proc spine_region {name insts x0 x1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $::plan_spine_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $::plan_spine_y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 940 "region $name holds [llength $insts] cells between x = $x0 and $x1 um"
}

proc named_cells {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc registers_of {pattern} {
  set insts {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend insts [sta::sta_to_db_inst $cell]
    }
  }
  if {[llength $insts] == 0} {
    utl::error FLW 941 "the netlist has no registers that match $pattern"
  }
  return $insts
}

# port registers
# The mesh ports leave the block a third of the cycle, so the mesh receivers (input registers, buffers
# and credit registers) keep to the west end of the spine next to their pins, and the AHB-Lite
# registers to the east end next to theirs. Their logic follows them. The dispatcher's lane registers
# close the cycle that starts at the mesh input registers, so they stay beside them. Left free, they
# follow the spine stage east.
set west_registers [concat [named_cells u_mesh_receive*] [registers_of u_dispatcher.g_lane*]]
spine_region west_end $west_registers 0 60
spine_region ahb_registers [named_cells u_ahb_regs*] [expr {$::plan_die_w - 40}] $::plan_die_w

# spine stage
# The registers of the dispatch and lookup lanes stand at the middle of the spine, so that the lanes
# run about half the die on either side of them.
set middle [expr {$::plan_die_w / 2}]
spine_region spine_stage [registers_of u_spine_stage.*] [expr {$middle - 10}] [expr {$middle + 10}]
