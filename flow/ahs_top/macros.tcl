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
# registers to the east end next to theirs. The dispatcher, whose lane registers close the cycle that
# starts at the mesh input registers, stays beside them. Left free, its registers follow the spine
# stage east.
#
# Only registers keep their names, so the logic that they feed is found by its nets: a cell joins the
# region once every one of its inputs is driven from the region, until none is left to join. Left
# out, the logic between the registers piled up against the region's edge, and about 2,400 short
# nets crossed the spine there (global route of the first layout).
proc joined_logic {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set added 1
  while {$added} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $inside $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      set inputs 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        incr inputs
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $inside [$driver getInst]]} {
          incr outside
        }
      }
      if {$inputs > 0 && $outside == 0} {
        dict set inside $inst 1
        set added 1
      }
    }
  }
  dict keys $inside
}

set west_cells [joined_logic [concat [named_cells u_mesh_receive*] [named_cells u_dispatcher*]]]
spine_region west_end $west_cells 0 80
spine_region ahb_registers [named_cells u_ahb_regs*] [expr {$::plan_die_w - 40}] $::plan_die_w

# end columns
# The columns between the die edge and the end partitions lead nowhere but along the partitions, so
# no cell is placed there. Cells that spilled into them had to route north and south in 5 um. The
# blockages are soft, since the rows' end caps stand in them.
set block [ord::get_db_block]
foreach index {0 3 4 7} {
  lassign [plan_origin $index] x y
  set x0 [expr {$index % 4 == 0 ? 0 : $x + $::plan_part_w}]
  set x1 [expr {$index % 4 == 0 ? $x : $::plan_die_w}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$y + $::plan_part_h}]]]
  $blockage setSoft
}

# spine stage
# The registers of the dispatch and lookup lanes stand at the middle of the spine, so that the lanes
# run about half the die on either side of them.
set middle [expr {$::plan_die_w / 2}]
spine_region spine_stage [registers_of u_spine_stage.*] [expr {$middle - 10}] [expr {$middle + 10}]
