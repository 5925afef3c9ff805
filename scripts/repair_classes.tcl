# repair buffers of one level's final layout (REPAIR_LEVEL), classed by the path each one serves

set level $::env(REPAIR_LEVEL)
set table_file $::env(REPAIR_TABLE)

proc fail {reason} {
  global level
  puts "FAIL repair classes $level: $reason"
  exit 1
}

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# inputs
set database [setting REPAIR_DB]
set def [setting REPAIR_DEF]
set lefs [setting REPAIR_LEFS]
set synthesized [setting REPAIR_SYNTH]
set sdc [setting REPAIR_SDC]
set corners {slow fast}
foreach corner $corners {
  set libraries($corner) [setting REPAIR_[string toupper $corner]_LIBS]
  set spef($corner) [setting REPAIR_[string toupper $corner]_SPEF]
}
if {$level ni {top part}} {
  fail "level '$level' is neither top nor part"
}
if {$database eq "" && $def eq ""} {
  fail "neither a database nor a DEF is given"
}
set inputs [list $synthesized $sdc]
foreach corner $corners {
  if {![llength $libraries($corner)]} {
    fail "no Liberty file given for the $corner corner"
  }
  lappend inputs $spef($corner) {*}$libraries($corner)
}
if {$database ne ""} {
  lappend inputs $database
} else {
  lappend inputs $def {*}$lefs
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail "missing input [expr {$file eq "" ? "(empty name)" : $file}]"
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
if {$database ne ""} {
  read_db $database
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "the layout holds no netlist"
}

# synthesized instances
# The netlists are read as text, since a session holds one design. Escapes are dropped on both
# sides, because the database keeps a backslash before each bracket of an escaped name.
proc instance_names {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set names [dict create]
  foreach {- name} [regexp -all -inline -line {^\s+[A-Za-z][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  return $names
}

set synthesized_names [instance_names $synthesized]
if {[dict size $synthesized_names] == 0} {
  fail "no instance in the synthesized netlist $synthesized"
}

# stages of the flow
# Netlists written at the end of earlier stages (REPAIR_STAGES, label and netlist in flow order) tell
# which stage added each buffer. A buffer in none of them came later.
set stages [setting REPAIR_STAGES]
set stage_names {}
foreach {label netlist} $stages {
  if {![file readable $netlist]} {
    fail "missing input $netlist"
  }
  lappend stage_names $label [instance_names $netlist]
}

# cells of the level
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set repair [dict create]
set added_logic [dict create]
set level_cells 0
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical || [string match ENDCAP* [$master getType]] ||
      [regexp {^(TAP|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  incr level_cells
  if {[dict exists $synthesized_names [string map {\\ {}} [$inst getName]]]} {
    incr found
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    dict set repair $inst 1
  } else {
    regsub {_ASAP7_75t} [$master getName] {} type
    dict incr added_logic $type
  }
}
set missing [expr {[dict size $synthesized_names] - $found}]
if {$found < 0.9 * [dict size $synthesized_names]} {
  fail "only $found of [dict size $synthesized_names] synthesized instances are in the layout, so the two do not belong together"
}
if {[dict size $repair] == 0} {
  fail "no buffer was added after synthesis, so there is nothing to class"
}

# timing with sign-off's parasitics
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}

# netlist helpers
proc flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# driver of a net: {iterm ITERM}, {port BTERM} or {none}
proc driver {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port $bterm]
    }
  }
  return none
}

# the flop behind a driver, through any buffers and inverters, or nothing
proc flop_behind {source} {
  while {[lindex $source 0] eq "iterm"} {
    set cell [[lindex $source 1] getInst]
    if {[flop $cell]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
      break
    }
    set source [driver [input_net $cell]]
  }
  return ""
}

proc port_name {bterm} {
  regsub {\[.*} [$bterm getName] {}
}

# the first driver ahead of a buffer that is no repair buffer, and the buffers between
proc root_of {inst} {
  global repair roots
  if {[dict exists $roots $inst]} {
    return [dict get $roots $inst]
  }
  set source [driver [input_net $inst]]
  if {[lindex $source 0] eq "iterm" && [dict exists $repair [[lindex $source 1] getInst]]} {
    lassign [root_of [[lindex $source 1] getInst]] source depth
    set result [list $source [expr {$depth + 1}]]
  } else {
    set result [list $source 1]
  }
  dict set roots $inst $result
  return $result
}

# the pins and ports beyond a buffer that are no repair buffers
proc loads_of {inst} {
  global repair loads
  if {[dict exists $loads $inst]} {
    return [dict get $loads $inst]
  }
  set result {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $repair [$iterm getInst]]} {
        lappend result {*}[loads_of [$iterm getInst]]
      } else {
        lappend result [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend result [list port $bterm]
    }
  }
  dict set loads $inst $result
  return $result
}

set roots [dict create]
set loads [dict create]
set units [dict create]

# kinds of pins
# A partition pin at the top and an SRAM pin in the partition are block pins. Ports split by
# interface, and top cells by their unit (the first part of the name).
proc named_unit {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ahs_part"} {
    return SRAM
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z_]+[0-9]*)} $name -> unit]} {
    regsub {[0-9]+$} $unit {} unit
    return $unit
  }
  if {[regexp {^([a-z_]+)\[} $name -> unit]} {
    return $unit
  }
  return ""
}

# Synthesis leaves logic cells without their module's name, so such a cell takes the unit of the named
# cells that its output reaches first, the commonest of them.
proc unit_of {inst} {
  global units
  set unit [named_unit $inst]
  if {$unit ne "" || [flop $inst]} {
    return $unit
  }
  if {[dict exists $units $inst]} {
    return [dict get $units $inst]
  }
  set counts [dict create]
  set front [list $inst]
  set seen [dict create $inst 1]
  for {set depth 0} {$depth < 8 && [llength $front] && [dict size $seen] < 400} {incr depth} {
    set next {}
    foreach cell $front {
      set net [output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen $load]} {
          continue
        }
        dict set seen $load 1
        set load_unit [named_unit $load]
        if {$load_unit ne ""} {
          dict incr counts $load_unit
        } elseif {![flop $load] && ![[$load getMaster] isBlock]} {
          lappend next $load
        }
      }
    }
    if {[dict size $counts]} {
      break
    }
    set front $next
  }
  set unit ""
  if {[dict size $counts]} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  }
  dict set units $inst $unit
  return $unit
}

proc interface_of {bterm} {
  global level
  set name [port_name $bterm]
  foreach {pattern label} {
    scan_en scan_en test_mode test_mode *rst_n reset scan_in scan scan_out scan
    mesh* mesh eng* engine ahb_* AHB-Lite issue_* engine cpl_* engine *clk clock
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  expr {$level eq "part" ? "spine" : "other"}
}

proc pin_kind {end} {
  lassign $end type object
  if {$type eq "port"} {
    return "[interface_of $object] port"
  }
  if {$type ne "iterm"} {
    return none
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    if {[$object isClocked] || [string match *clk* $pin]} {
      return "clock pin"
    }
    return [expr {[$master getName] eq "ahs_part" ? "partition $pin" : "SRAM pin"}]
  }
  if {[$object isOutputSignal]} {
    return [string trim "[unit_of $inst] [expr {[flop $inst] ? "register" : "logic"}]"]
  }
  if {[flop $inst]} {
    return [expr {$pin in {SI SE} ? "$pin pin" : $pin eq "D" ? [string trim "[unit_of $inst] register"] : "clock pin"}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "CLK" ? "clock pin" : $pin eq "SE" ? "SE pin" : [string trim "[unit_of $inst] clock gate"]}]
  }
  string trim "[unit_of $inst] logic"
}

# clock leaf, gating and tree of a flop
# The leaf is the cell that drives the clock pin. Above it the walk passes buffers, inverters and
# clock gates, and stops at the first other cell (the clock mux at the top) or at a port.
proc clock_place {inst} {
  global clock_places
  if {[dict exists $clock_places $inst]} {
    return [dict get $clock_places $inst]
  }
  set net [[$inst findITerm CLK] getNet]
  set source [driver $net]
  set leaf none
  set gated 0
  set tree none
  set path {}
  if {[lindex $source 0] eq "iterm"} {
    set leaf [[[lindex $source 1] getInst] getName]
  }
  while {[lindex $source 0] eq "iterm"} {
    set cell [[lindex $source 1] getInst]
    set master [[$cell getMaster] getName]
    lappend path [lindex $source 1]
    if {[string match ICG* $master]} {
      set gated 1
      set source [driver [[$cell findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [driver [input_net $cell]]
    } else {
      set tree [tree_of $cell]
      break
    }
  }
  if {[lindex $source 0] eq "port"} {
    set tree [port_name [lindex $source 1]]
  }
  set result [list $leaf $gated $tree $path]
  dict set clock_places $inst $result
  return $result
}

# a clock mux belongs to the functional clock whose port reaches its inputs
proc tree_of {mux} {
  global tree_names
  if {[dict exists $tree_names $mux]} {
    return [dict get $tree_names $mux]
  }
  set name [$mux getName]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [driver [$iterm getNet]]
    while {[lindex $source 0] eq "iterm" &&
           [regexp {^(BUF|INV|CKINV|HB)} [[[[lindex $source 1] getInst] getMaster] getName]]} {
      set source [driver [input_net [[lindex $source 1] getInst]]]
    }
    if {[lindex $source 0] eq "port" && [port_name [lindex $source 1]] ne "scan_clk"} {
      set name [port_name [lindex $source 1]]
    }
  }
  dict set tree_names $mux $name
  return $name
}

set clock_places [dict create]
set tree_names [dict create]

proc relation {launch capture} {
  lassign [clock_place $launch] leaf_a gated_a tree_a
  lassign [clock_place $capture] leaf_b gated_b tree_b
  if {$tree_a ne $tree_b} {
    return "across trees"
  }
  if {$gated_a != $gated_b} {
    return "across gated and ungated branches"
  }
  if {$leaf_a eq $leaf_b} {
    return "one clock leaf"
  }
  return "across leaves of one branch kind"
}

proc arrival {pin} {
  get_property [get_pins [string map {\\ {}} $pin]] arrival_min_rise
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock latency of both flops below the last clock cell that they share, which the derates of
# launch and capture apart
proc uncommon_latency {launch capture} {
  set path_a [lindex [clock_place $launch] 3]
  set path_b [lindex [clock_place $capture] 3]
  set common ""
  foreach iterm $path_b {
    if {$iterm in $path_a} {
      set common $iterm
      break
    }
  }
  set late [arrival "[$capture getName]/CLK"]
  set early [arrival "[$launch getName]/CLK"]
  set base [expr {$common eq "" ? 0.0 : [arrival [pin_name $common]]}]
  list [expr {$late - $early}] [expr {$late + $early - 2 * $base}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# reset roots
# A reset tree starts at a reset port, at a register that the level names as a reset source
# (REPAIR_RESET_CELLS), or at the cell just behind one, such as the test bypass of a synchronizer.
set reset_cells [setting REPAIR_RESET_CELLS]
proc reset_source {source} {
  global reset_cells
  lassign $source type object
  if {$type eq "port"} {
    return [expr {[interface_of $object] eq "reset"}]
  }
  if {$type ne "iterm"} {
    return 0
  }
  set name [string map {\\ {}} [[$object getInst] getName]]
  foreach pattern $reset_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc reset_root {source} {
  if {[reset_source $source]} {
    return 1
  }
  lassign $source type object
  if {$type ne "iterm"} {
    return 0
  }
  foreach iterm [[$object getInst] getITerms] {
    if {[$iterm isInputSignal] && [reset_source [driver [$iterm getNet]]]} {
      return 1
    }
  }
  return 0
}

# classes
# Order matters: the clock tree first, then the control trees from their ports, then hold buffers by
# the path that they pad, then the rest by where the path starts and ends.
set long_net [setting REPAIR_LONG_NET_UM 60]
set scan_kinds {{SI pin} {scan port} {partition scan_in} {partition scan_out}}
proc pattern_of {inst} {
  regsub {[0-9].*$} [$inst getName] {} pattern
  return "[string trimright $pattern _]*"
}

proc span {ends} {
  set xs {}
  set ys {}
  foreach end $ends {
    lassign $end type object
    if {$type eq "iterm"} {
      lassign [location $object] x y
    } elseif {$type eq "port"} {
      set box [[lindex [$object getBPins] 0] getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
    } else {
      continue
    }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc units_of {kinds} {
  set units {}
  foreach kind $kinds {
    if {[regexp {^(\S+) (logic|register|clock gate)$} $kind -> unit]} {
      lappend units $unit
    }
  }
  lsort -unique $units
}

# Ends of one kind are named once, and more than two kinds are cut short.
proc ends_label {kinds} {
  set kinds [lsort -unique [lmap kind $kinds { regsub {^partition .*} $kind {partition pin} }]]
  if {[llength $kinds] > 2} {
    return "[join [lrange $kinds 0 1] {, }] and others"
  }
  join $kinds " and "
}

proc class_of {inst} {
  global level scan_kinds long_net
  set pattern [pattern_of $inst]
  lassign [root_of $inst] source depth
  set ends [loads_of $inst]
  set start [regsub {^partition .*} [pin_kind $source] {partition pin}]
  set end_kinds [lsort -unique [lmap end $ends { pin_kind $end }]]
  set hold [string match hold* $pattern]
  set group [expr {$hold ? "hold" : "design"}]

  if {[string match clkbuf* $pattern] || $end_kinds eq {{clock pin}} || $start eq "clock port"} {
    return [list clock "clock tree, $pattern"]
  }
  if {$start eq "scan_en port"} {
    return [list tree "scan_en tree"]
  }
  if {$start eq "test_mode port"} {
    return [list tree "test_mode tree"]
  }
  if {[reset_root $source]} {
    return [list tree "reset tree"]
  }

  # scan paths
  set scan 1
  foreach kind $end_kinds {
    if {$kind ni $scan_kinds} {
      set scan 0
    }
  }
  if {$scan} {
    set launch [flop_behind $source]
    if {$launch ne "" && $end_kinds eq {{SI pin}}} {
      set relations [lsort -unique [lmap end $ends { relation $launch [[lindex $end 1] getInst] }]]
      return [list $group "scan, [join $relations {, }]"]
    }
    return [list $group "scan ports and partition scan pins"]
  }

  # SRAM inputs, also through the gates just ahead of them
  if {[lsearch -glob $end_kinds {SRAM *}] >= 0} {
    return [list $group "SRAM inputs"]
  }

  # hold on other paths, by start and end
  if {$hold} {
    if {$level eq "part"} {
      set units [units_of $end_kinds]
      set units [expr {[llength $units] ? [join $units {, }] : "other"}]
      return [list hold "$units: $start to [ends_label $end_kinds]"]
    }
    return [list hold "$start to [ends_label $end_kinds]"]
  }

  # ports
  set interfaces {}
  foreach kind [concat [list $start] $end_kinds] {
    if {[regexp {^(\S+) port$} $kind -> interface] && $interface ni {scan other}} {
      lappend interfaces $interface
    }
  }
  set interfaces [lsort -unique $interfaces]
  if {[llength $interfaces]} {
    set direction [expr {[regexp {^(\S+) port$} $start -> interface] && $interface in $interfaces ? "inputs" : "outputs"}]
    return [list design "[join $interfaces { and }] $direction"]
  }

  # repeaters and local nets
  set partition_end [expr {[lsearch -glob $end_kinds {partition *}] >= 0}]
  set long [expr {[span [concat [list $source] $ends]] > $long_net}]
  if {$level eq "top"} {
    if {$start eq "partition pin" && $partition_end} {
      return [list design "spine repeaters, partition to partition"]
    }
    if {$partition_end} {
      return [list design "spine repeaters, top cells to partitions"]
    }
    if {$start eq "partition pin"} {
      return [list design "spine repeaters, partitions to top cells"]
    }
    if {$long} {
      return [list design "spine repeaters, between top cells"]
    }
  } elseif {$long} {
    return [list design "repeaters on nets over $long_net um"]
  }
  set units [units_of [concat [list $start] $end_kinds]]
  return [list design "local nets, [expr {[llength $units] ? [join $units {, }] : "other"}]"]
}

# class every buffer
set classes [dict create]
set class_names [dict create]
foreach inst [dict keys $repair] {
  lassign [class_of $inst] group label
  dict lappend classes [list $group $label] $inst
  dict set class_names $inst [list $group $label]
}

# control trees: buffers and levels from the port or register to its loads
proc tree_figures {members} {
  set depth 0
  set ends {}
  foreach inst $members {
    set depth [expr {max($depth, [lindex [root_of $inst] 1])}]
    lappend ends {*}[loads_of $inst]
  }
  list [llength [lsort -unique $ends]] $depth
}

# hold padding
# Each end of a hold class is traced back through the added buffers, and the delays of the hold
# buffers on the way are summed from the earliest arrivals. The end's hold slack less that sum tells
# whether it would meet hold without them, taken as if removing them changed nothing else.
proc timing_object {end} {
  lassign $end type object
  if {$type eq "port"} {
    return [get_ports [$object getName]]
  }
  get_pins [string map {\\ {}} [pin_name $object]]
}

proc hold_padding {end} {
  global repair
  lassign $end type object
  set net [$object getNet]
  set padding 0.0
  set source [driver $net]
  while {[lindex $source 0] eq "iterm" && [dict exists $repair [[lindex $source 1] getInst]]} {
    set buffer [[lindex $source 1] getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {[string match hold* [$buffer getName]]} {
      set padding [expr {$padding + [arrival [pin_name [lindex $source 1]]] - [arrival [pin_name $input]]}]
    }
    set source [driver [$input getNet]]
  }
  return $padding
}

# scan links
# Every SI pin of a flop is traced back through buffers and inverters to the flop whose QN drives it.
# The stitch length is the distance between the two pins, as the chain was stitched by placement.
set links [dict create]
set stitch_total 0.0
set stitch_worst 0.0
set stitch_worst_link ""
set link_count 0
foreach inst [$block getInsts] {
  if {![flop $inst] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set si [$inst findITerm SI]
  set source [driver [$si getNet]]
  set buffers 0
  set hold 0
  while {[lindex $source 0] eq "iterm" && ![flop [[lindex $source 1] getInst]] &&
         [regexp {^(BUF|INV|CKINV|HB)} [[[[lindex $source 1] getInst] getMaster] getName]]} {
    set buffer [[lindex $source 1] getInst]
    if {[dict exists $repair $buffer]} {
      incr buffers
      if {[string match hold* [$buffer getName]]} {
        incr hold
      }
    }
    set source [driver [input_net $buffer]]
  }
  if {[lindex $source 0] ne "iterm" || ![flop [[lindex $source 1] getInst]]} {
    continue
  }
  set launch [[lindex $source 1] getInst]
  set kind [relation $launch $inst]
  lassign [uncommon_latency $launch $inst] skew uncommon
  lassign [location [lindex $source 1]] x0 y0
  lassign [location $si] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  dict lappend links $kind [list $buffers $hold $skew $uncommon $length]
  set stitch_total [expr {$stitch_total + $length}]
  if {$length > $stitch_worst} {
    set stitch_worst $length
    set stitch_worst_link "[$launch getName] to [$inst getName]"
  }
  incr link_count
}
if {$link_count == 0} {
  fail "no flop's SI is driven by another flop, so the scan chains were not found"
}

# tables
proc cell_types {members} {
  set counts [dict create]
  foreach inst $members {
    regsub {_ASAP7_75t} [[$inst getMaster] getName] {} type
    dict incr counts $type
  }
  set types [lsort -stride 2 -index 1 -integer -decreasing $counts]
  set shown [lmap {type count} [lrange $types 0 5] { string cat "$type $count" }]
  if {[llength $types] > 6} {
    lappend shown "[expr {[llength $types] / 2 - 3}] more"
  }
  join $shown {, }
}

proc stage_of {inst} {
  global stage_names
  set name [string map {\\ {}} [$inst getName]]
  foreach {label names} $stage_names {
    if {[dict exists $names $name]} {
      return $label
    }
  }
  return final
}

proc stage_counts {members} {
  global stage_names
  set counts [dict create]
  foreach inst $members {
    dict incr counts [stage_of $inst]
  }
  set shown {}
  foreach label [concat [dict keys $stage_names] final] {
    if {[dict exists $counts $label]} {
      lappend shown "$label [dict get $counts $label]"
    }
  }
  join $shown {, }
}

proc name_patterns {members} {
  set counts [dict create]
  foreach inst $members {
    dict incr counts [pattern_of $inst]
  }
  set patterns [lsort -stride 2 -index 1 -integer -decreasing $counts]
  set shown [lmap {pattern count} [lrange $patterns 0 3] { string cat "$pattern $count" }]
  if {[llength $patterns] > 4} {
    lappend shown "[expr {[llength $patterns] / 2 - 2}] more"
  }
  join $shown {, }
}

proc area_of {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc rst_table {header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
  join $lines \n
}

proc share {count total} {
  format %.1f [expr {100.0 * $count / $total}]
}

# Classes below REPAIR_SMALL_CLASS buffers are counted together in their group and named below the
# table.
set small_class [setting REPAIR_SMALL_CLASS 10]
set small_names {}
foreach key [dict keys $classes] {
  lassign $key group label
  set members [dict get $classes $key]
  if {$group in {hold design} && [llength $members] < $small_class} {
    dict unset classes $key
    dict lappend classes [list $group "smaller classes"] {*}$members
    lappend small_names "$label [llength $members]"
  }
}

set group_titles {hold "hold buffers" design "setup, slew and port buffers" tree "control trees" clock "clock tree"}
set rows {}
set total 0
set repair_total 0
foreach group {hold design tree clock} {
  set keys [lsort -index 1 [lsearch -all -inline -index 0 [dict keys $classes] $group]]
  set keys [lsort -command {apply {{a b} {
    global classes
    expr {[llength [dict get $classes $b]] - [llength [dict get $classes $a]]}
  }}} $keys]
  foreach key $keys {
    set members [dict get $classes $key]
    lappend rows [list [dict get $group_titles $group] [lindex $key 1] [llength $members] [name_patterns $members] [stage_counts $members] \
      [format %.2f [area_of $members]] [share [llength $members] $level_cells] [cell_types $members]]
    incr total [llength $members]
    if {$group ne "clock"} {
      incr repair_total [llength $members]
    }
  }
}
if {$total != [dict size $repair] || $total == 0} {
  fail "$total buffers in the classes against [dict size $repair] found"
}

set output [list "Repair buffers of $level ([dict size $repair] cells added after synthesis as buffers or\
inverters, $level_cells standard cells in the layout, shares of those)" ""]
lappend output [rst_table {group class buffers names "added at" "area (um2)" "share (%)" "cell types"} $rows] ""
lappend output "repair buffers without the clock tree: $repair_total, [share $repair_total $level_cells]% of the cells"
if {[llength $small_names]} {
  lappend output "smaller classes: [join [lsort $small_names] {, }]"
}

# hold buffers by the slack of their ends
# The flow pads hold to its own margin (REPAIR_HOLD_MARGIN, ps), so an end is counted both as it would
# stand at sign-off without its hold buffers and against that margin.
set hold_margin [setting REPAIR_HOLD_MARGIN 0]
set hold_rows {}
foreach key [lsearch -all -inline -index 0 [dict keys $classes] hold] {
  set members [dict get $classes $key]
  if {[lindex $key 1] eq "smaller classes"} {
    continue
  }
  set ends [dict create]
  foreach inst $members {
    foreach end [loads_of $inst] {
      dict set ends $end 1
    }
  }
  set count 0
  set padding 0.0
  set slack 0.0
  set worst 1e9
  set without 0
  set without_margin 0
  foreach end [dict keys $ends] {
    set end_padding [hold_padding $end]
    set end_slack [get_property [timing_object $end] slack_min]
    if {![string is double -strict $end_slack]} {
      continue
    }
    incr count
    set padding [expr {$padding + $end_padding}]
    set slack [expr {$slack + $end_slack}]
    set worst [expr {min($worst, $end_slack)}]
    if {$end_slack - $end_padding >= 0} {
      incr without
    }
    if {$end_slack - $end_padding >= $hold_margin} {
      incr without_margin
    }
  }
  if {$count} {
    lappend hold_rows [list [lindex $key 1] [llength $members] $count [format %.1f [expr {$padding / $count}]] \
      [format %.1f [expr {$slack / $count}]] [format %.1f $worst] $without $without_margin]
  }
}
set hold_rows [lsort -index 1 -integer -decreasing $hold_rows]
lappend output "" [rst_table {"hold class" buffers ends "padding (ps)" "slack (ps)" "worst (ps)" "met without" "margin without"} $hold_rows]
lappend output "padding is the mean delay of an end's hold buffers, slack its mean hold slack with them, over\
modes and corners of the given SDC and parasitics, met without counts the ends whose slack exceeds\
their padding, and margin without those that keep the flow's $hold_margin ps as well"

# setup, slew and port buffers by the span and setup slack of their nets
set design_rows {}
foreach key [lsearch -all -inline -index 0 [dict keys $classes] design] {
  set members [dict get $classes $key]
  if {[lindex $key 1] eq "smaller classes"} {
    continue
  }
  set trees [dict create]
  foreach inst $members {
    dict set trees [lindex [root_of $inst] 0] 1
  }
  set spans {}
  foreach root [dict keys $trees] {
    set ends {}
    foreach inst $members {
      if {[lindex [root_of $inst] 0] eq $root} {
        lappend ends {*}[loads_of $inst]
      }
    }
    lappend spans [span [concat [list $root] $ends]]
  }
  set ends [dict create]
  foreach inst $members {
    foreach end [loads_of $inst] {
      dict set ends $end 1
    }
  }
  set slacks {}
  foreach end [dict keys $ends] {
    set end_slack [get_property [timing_object $end] slack_max]
    if {[string is double -strict $end_slack] && $end_slack < 1e29} {
      lappend slacks $end_slack
    }
  }
  set slack_mean [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]] : "-"}]
  set slack_worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  lappend design_rows [list [lindex $key 1] [llength $members] [dict size $trees] [dict size $ends] \
    [format %.0f [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]] [format %.0f [tcl::mathfunc::max {*}$spans]] \
    $slack_mean $slack_worst]
}
set design_rows [lsort -index 1 -integer -decreasing $design_rows]
lappend output "" [rst_table {"setup, slew and port class" buffers nets ends "span (um)" "widest (um)" "setup slack (ps)" "worst (ps)"} $design_rows]
lappend output "a net here is the original net from its driver through the added buffers to its ends, its span the\
half perimeter of the box around them, and setup slack the mean at its ends over modes and corners"

# name patterns
set patterns [dict create]
foreach inst [dict keys $repair] {
  dict incr patterns [pattern_of $inst]
}
set pattern_rows [lmap {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $patterns] {
  set members [lsearch -all -inline -not -exact [lmap inst [dict keys $repair] { expr {[pattern_of $inst] eq $pattern ? $inst : "-"} }] -]
  list $pattern $count [stage_counts $members] [share $count $level_cells]
}]
lappend output "" [rst_table {"name pattern" buffers "added at" "share (%)"} $pattern_rows]

# inverters in pairs
set inverters [lsearch -all -inline [lmap inst [dict keys $repair] {
  expr {[string match INV* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set paired 0
foreach inst $inverters {
  set source [driver [input_net $inst]]
  if {[lindex $source 0] eq "iterm" && [string match INV* [[[[lindex $source 1] getInst] getMaster] getName]] &&
      [dict exists $repair [[lindex $source 1] getInst]]} {
    incr paired
  }
}
lappend output "" "inverters among them: [llength $inverters], of which $paired follow another added inverter"
if {[dict size $added_logic]} {
  set added [lsort -stride 2 -index 1 -integer -decreasing $added_logic]
set shown [lmap {type count} [lrange $added 0 9] { string cat "$type $count" }]
if {[llength $added] > 10} {
  lappend shown "[expr {[llength $added] / 2 - 5}] more types"
}
set added_total [tcl::mathop::+ {*}[dict values $added_logic]]
lappend output "other cells added after synthesis, not buffers: $added_total ([join $shown {, }])"
}
lappend output "synthesized instances not in the layout: $missing"

# control trees
set tree_rows {}
foreach key [lsort [lsearch -all -inline -index 0 [dict keys $classes] tree]] {
  lassign [tree_figures [dict get $classes $key]] ends depth
  lappend tree_rows [list [lindex $key 1] [llength [dict get $classes $key]] $depth $ends]
}
if {[llength $tree_rows]} {
  lappend output "" [rst_table {tree buffers levels loads} $tree_rows]
}

# scan links
set link_rows {}
foreach kind {"one clock leaf" "across leaves of one branch kind" "across gated and ungated branches" "across trees"} {
  set members [expr {[dict exists $links $kind] ? [dict get $links $kind] : {}}]
  set count [llength $members]
  set buffered 0
  set holds 0
  set skew 0.0
  set skew_worst -1e9
  set uncommon 0.0
  set length 0.0
  set length_worst 0.0
  foreach member $members {
    lassign $member buffers hold late uncommon_one length_one
    set uncommon [expr {$uncommon + $uncommon_one}]
    if {$hold} {
      incr buffered
    }
    incr holds $hold
    set skew [expr {$skew + abs($late)}]
    set skew_worst [expr {max($skew_worst, $late)}]
    set length [expr {$length + $length_one}]
    set length_worst [expr {max($length_worst, $length_one)}]
  }
  lappend link_rows [list $kind $count $buffered $holds \
    [expr {$count ? [format %.1f [expr {$skew / $count}]] : "-"}] [expr {$count ? [format %.1f $skew_worst] : "-"}] \
    [expr {$count ? [format %.1f [expr {$uncommon / $count}]] : "-"}] \
    [format %.0f $length] [format %.1f $length_worst]]
}
lappend output "" [rst_table {"Q to SI link" links "with hold*" "hold*" "skew (ps)" "worst skew (ps)" "apart (ps)" "length (um)" "longest (um)"} $link_rows]
lappend output [format "stitched links: %d, %.0f um in all, longest %.1f um (%s)" $link_count $stitch_total $stitch_worst $stitch_worst_link]
lappend output "skew is the mean difference of the two flops' clock arrivals, worst skew the capture flop's latest\
lead, apart the mean of the two flops' clock latency below the last clock cell that they share, all at the\
earliest rising edge, from the given SDC and parasitics"

set stream [open $table_file w]
puts $stream [join $output \n]
close $stream
puts [join $output \n]
puts "repair classes $level: [dict size $repair] buffers in [dict size $classes] classes, table in $table_file"

# every cell's class and unit
# With REPAIR_MEMBERS set, each standard cell and macro of the level is listed with its repair class
# (group and label, or - for a synthesized cell) and the unit that unit_of gives it.
set members_file [setting REPAIR_MEMBERS]
if {$members_file ne ""} {
  set stream [open $members_file w]
  puts $stream "instance\tcell\tgroup\tclass\tunit"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical || [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAP|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    lassign [expr {[dict exists $class_names $inst] ? [dict get $class_names $inst] : {- -}}] group label
    set unit [unit_of $inst]
    puts $stream [join [list [string map {\\ {}} [$inst getName]] [$master getName] $group $label [expr {$unit eq "" ? "-" : $unit}]] \t]
  }
  close $stream
  puts "repair classes $level: members in $members_file"
}
