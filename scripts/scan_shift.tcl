source [file join [file dirname [info script]] netlist.tcl]

proc usage {} {
  puts stderr "usage: scan_shift.tcl prepare FOLDER CLOCK_PORT NETLIST ?NETLIST ...?"
  puts stderr "       scan_shift.tcl report FOLDER STATUS"
  exit 2
}

proc flop_cell {cell} {
  return [regexp {^SDF[HL]x\w+_ASAP7_75t_\w+$} $cell]
}

# buffer cells pass a chain on, inverters turn its polarity
proc buffer_polarity {cell} {
  if {$cell eq "assign" || [regexp {^(BUF|HB)\w+_ASAP7_75t_\w+$} $cell]} {
    return 0
  }
  if {[regexp {^(CK)?INV\w+_ASAP7_75t_\w+$} $cell]} {
    return 1
  }
  return -1
}

# Every chain of a module, from each scan_in bit to the scan_out bit that it
# reaches. A chain that enters an instance of a traced module takes that
# module's chain and leaves by its scan_out pin.
proc trace_module {modules name} {
  global traced
  if {[info exists traced($name)]} {
    return $traced($name)
  }
  set module [dict get $modules $name]
  set cells [dict get $module cells]
  foreach port {scan_in scan_out} {
    if {![dict exists $module ports $port]} {
      error "$name has no $port port"
    }
  }

  # scan loads of every net
  set loads [dict create]
  set outputs [dict create]
  set flops {}
  dict for {instance entry} $cells {
    lassign $entry cell pins
    if {[flop_cell $cell]} {
      lappend flops $instance
      if {[dict exists $pins SI]} {
        dict lappend loads [lindex [dict get $pins SI] 0] [list flop $instance 0]
      }
      if {[dict exists $pins QN]} {
        dict set outputs $instance [lindex [dict get $pins QN] 0]
      }
      continue
    }
    set polarity [buffer_polarity $cell]
    if {$polarity >= 0} {
      if {[dict exists $pins A] && [dict exists $pins Y]} {
        dict lappend loads [lindex [dict get $pins A] 0] [list buffer $instance $polarity]
        dict set outputs $instance [lindex [dict get $pins Y] 0]
      }
      continue
    }
    if {[dict exists $modules $cell] && [dict exists $pins scan_in]} {
      trace_module $modules $cell
      set bits [netlist_port_bits [dict get $modules $cell] scan_in]
      foreach net [dict get $pins scan_in] bit $bits {
        dict lappend loads $net [list part $instance $bit]
      }
    }
  }

  set ends [dict create]
  foreach bit [netlist_port_bits $module scan_out] {
    dict set ends $bit 1
  }

  set chains {}
  set visited [dict create]
  set used [dict create]
  foreach start [lreverse [netlist_port_bits $module scan_in]] {
    set net $start
    set length 0
    set inversions 0
    set path {}
    set members {}
    set error ""
    while {1} {
      # scan loads reached through buffers and inverters
      set reached {}
      set stack [list [list $net 0]]
      while {[llength $stack] > 0} {
        lassign [lindex $stack end] here polarity
        set stack [lrange $stack 0 end-1]
        if {[dict exists $ends $here]} {
          lappend reached [list port $here $polarity]
        }
        if {![dict exists $loads $here]} {
          continue
        }
        foreach load [dict get $loads $here] {
          lassign $load kind instance extra
          switch $kind {
            buffer {
              lappend stack [list [dict get $outputs $instance] [expr {$polarity ^ $extra}]]
            }
            flop {
              lappend reached [list flop $instance $polarity]
            }
            part {
              lappend reached [list part [list $instance $extra] $polarity]
            }
          }
        }
      }
      if {[llength $reached] != 1} {
        set error "[llength $reached] scan loads after [expr {$length == 0 ? $start : [lindex $members end]}]"
        break
      }
      lassign [lindex $reached 0] kind target polarity
      set inversions [expr {$inversions + $polarity}]
      if {$kind eq "port"} {
        set finish $target
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $visited $target]} {
          set error "$target is reached twice"
          break
        }
        dict set visited $target 1
        lappend members $target
        incr length
        incr inversions
        if {![dict exists $outputs $target]} {
          set error "$target has no QN net"
          break
        }
        set net [dict get $outputs $target]
        continue
      }

      # a partition's chain
      lassign $target instance bit
      if {[dict exists $used "$instance $bit"]} {
        set error "$instance $bit is reached twice"
        break
      }
      dict set used "$instance $bit" 1
      set cell [lindex [dict get $cells $instance] 0]
      set inner [dict get [trace_module $modules $cell] chains]
      set found 0
      foreach chain $inner {
        if {[dict get $chain start] eq $bit} {
          set found 1
          break
        }
      }
      if {!$found} {
        set error "$instance has no chain from $bit"
        break
      }
      if {[dict get $chain error] ne ""} {
        set error "$instance has a broken chain from $bit"
        break
      }
      incr length [dict get $chain length]
      incr inversions [dict get $chain inversions]
      regexp {\[(\d+)\]} $bit -> inner_port
      lappend path "$instance chain $inner_port"
      foreach member [dict get $chain members] {
        lappend members "$instance.$member"
      }
      set pins [lindex [dict get $cells $instance] 1]
      set position [lsearch -exact [netlist_port_bits [dict get $modules $cell] scan_out] [dict get $chain finish]]
      set net [lindex [dict get $pins scan_out] $position]
    }

    if {$error eq ""} {
      set expected [string map {scan_in scan_out} $start]
      if {$finish ne $expected} {
        set error "ends on $finish"
      } elseif {$length == 0} {
        set error "holds no flop"
      }
    }
    lappend chains [dict create start $start finish [expr {$error eq "" ? $finish : ""}] length $length \
      inversions $inversions path $path members $members error $error]
  }

  # flops and partition chains that no chain passes
  set loose [expr {[llength $flops] - [dict size $visited]}]
  dict for {instance entry} $cells {
    set cell [lindex $entry 0]
    if {[info exists traced($cell)]} {
      foreach chain [dict get $traced($cell) chains] {
        if {![dict exists $used "$instance [dict get $chain start]"]} {
          incr loose [dict get $chain length]
        }
      }
      incr loose [dict get $traced($cell) loose]
    }
  }
  set traced($name) [dict create chains $chains loose $loose]
  return $traced($name)
}

proc prepare {folder clock netlists} {
  set modules [dict create]
  set top ""
  foreach path $netlists {
    set read [netlist_read $path]
    if {$top eq ""} {
      set top [lindex [dict keys $read] 0]
    }
    set modules [dict merge $modules $read]
  }
  set module [dict get $modules $top]
  if {![dict exists $module ports $clock]} {
    error "$top has no clock port $clock"
  }
  set result [trace_module $modules $top]
  set chains [dict get $result chains]
  if {[llength $chains] == 0} {
    error "$top has no scan chain"
  }

  file mkdir $folder
  set list [open [file join $folder chains.txt] w]
  set members [open [file join $folder chain_flops.txt] w]
  set failed 0
  set lines {}
  set longest 0
  set lengths {}
  set inverts {}
  set ports {}
  foreach chain $chains {
    regexp {\[(\d+)\]} [dict get $chain start] -> port
    set length [dict get $chain length]
    set polarity [expr {[dict get $chain inversions] % 2}]
    set through [join [dict get $chain path] ", "]
    puts $list [list $port $length $polarity $through [dict get $chain error]]
    foreach member [dict get $chain members] {
      puts $members "$port $member"
    }
    if {[dict get $chain error] ne ""} {
      lappend lines "chain $port: broken, [dict get $chain error]"
      set failed 1
    } else {
      lappend lines "chain $port: $length flops, not simulated"
    }
    lappend ports $port
    lappend lengths $length
    lappend inverts $polarity
    set longest [expr {max($longest, $length)}]
  }
  close $list
  close $members

  set loose [dict get $result loose]
  if {$loose > 0} {
    lappend lines "$loose scan flops are on no chain"
    set failed 1
  }
  if {$failed} {
    puts [join $lines \n]
    puts FAIL
    exit 1
  }

  set include [open [file join $folder scan_chains.svh] w]
  puts $include "localparam int CHAINS = [llength $chains];"
  puts $include "localparam int PORTS = [lindex [dict get $module ports scan_in] 1];"
  puts $include "localparam int LONGEST = $longest;"
  puts $include "localparam int CHAIN_PORT \[CHAINS\] = '{[join $ports {, }]};"
  puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $include "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
  close $include

  set drives [dict create $clock clock test_mode 1'b1 scan_en 1'b1 scan_in scan_in \
    core_rst_n 1'b1 fabric_rst_n 1'b1 ahb_hready 1'b1]
  set include [open [file join $folder scan_dut.svh] w]
  puts $include [netlist_instance $top $module $drives]
  close $include
  puts "$top: [llength $chains] chains traced, longest $longest flops"
}

proc report {folder status} {
  set chains {}
  set list [open [file join $folder chains.txt]]
  while {[gets $list line] >= 0} {
    lappend chains $line
  }
  close $list

  set results [dict create]
  set done 0
  set log [file join $folder simulation.log]
  if {[file readable $log]} {
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[regexp {^SCAN chain (\d+) compared (\d+) early (\d+) mismatches (\d+) first (-?\d+)} $line -> port compared early mismatches first]} {
        dict set results $port [list $compared $early $mismatches $first]
      } elseif {$line eq "SCAN DONE"} {
        set done 1
      }
    }
    close $channel
  }

  set failed [expr {$status != 0 || !$done}]
  foreach chain $chains {
    lassign $chain port length polarity through
    set label "chain $port: $length flops, [expr {$polarity ? {inverting} : {not inverting}}]"
    if {$through ne ""} {
      append label " ($through)"
    }
    if {![dict exists $results $port]} {
      puts "$label, no result"
      set failed 1
      continue
    }
    lassign [dict get $results $port] compared early mismatches first
    if {$early > 0} {
      puts "$label, fail: $early known bits before shift $length"
      set failed 1
    } elseif {$mismatches > 0} {
      puts "$label, fail: $mismatches of $compared bits differ, the first at shift $first"
      set failed 1
    } elseif {$compared < $length} {
      puts "$label, fail: only $compared bits compared"
      set failed 1
    } else {
      puts "$label, pass ($compared bits)"
    }
  }
  if {$status != 0 || !$done} {
    puts "the simulation ended with status $status[expr {$done ? {} : { before the end of the shift}}], see $log"
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

if {[llength $argv] < 3} {
  usage
}
set argv [lassign $argv command folder]
switch $command {
  prepare {
    if {[llength $argv] < 2} {
      usage
    }
    if {[catch {prepare $folder [lindex $argv 0] [lrange $argv 1 end]} message]} {
      puts "cannot trace the chains: $message"
      puts FAIL
      exit 1
    }
  }
  report {
    report $folder [lindex $argv 0]
  }
  default {
    usage
  }
}
