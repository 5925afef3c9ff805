# port flops
# A spine port's share leaves 130 to 200 ps between its register and the pin, so
# every flop that drives an output, or takes an input, through at most two
# inverters or buffers gets the fastest threshold, and an output's flop twice
# the smallest drive.
set block [ord::get_db_block]
set db [ord::get_db]

proc port_flop_is_repeater {inst} {
  regexp {^(INV|BUF)} [[$inst getMaster] getName]
}

proc port_flop_drivers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && [port_flop_is_repeater $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend found {*}[port_flop_drivers $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc port_flop_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [port_flop_is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[port_flop_loads $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set port_flop_outputs {}
set port_flop_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend port_flop_outputs {*}[port_flop_drivers $net 2]
  } elseif {[$bterm getName] ni {core_clk core_rst_n test_mode}} {
    lappend port_flop_inputs {*}[port_flop_loads $net 2]
  }
}

set port_flop_count 0
foreach {insts least} [list [lsort -unique $port_flop_outputs] 2 [lsort -unique $port_flop_inputs] 1] {
  foreach inst $insts {
    regexp {^SDFHx(\d)_} [[$inst getMaster] getName] -> drive
    set master [$db findMaster SDFHx[expr {max($drive, $least)}]_ASAP7_75t_SL]
    if {$master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr port_flop_count
    }
  }
}
utl::info FLW 913 "[llength [lsort -unique $port_flop_outputs]] output and [llength [lsort -unique $port_flop_inputs]] input port flops, $port_flop_count set to SLVT"
