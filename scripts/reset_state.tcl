source [file join [file dirname [info script]] netlist.tcl]

proc usage {} {
  puts stderr "usage: reset_state.tcl prepare FOLDER LIST NETLIST ?NETLIST ...?"
  puts stderr "       reset_state.tcl report FOLDER STATUS"
  exit 2
}

# lines of a check list: output PATTERN, register PATTERN, instances PATTERN LIST
proc read_list {path} {
  set entries {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(output|register|instances)\s+(\S+)(?:\s+(\S+))?$} $line -> kind pattern file]} {
      error "unreadable line in $path: $line"
    }
    if {$kind eq "instances"} {
      set file [file join [file dirname $path] $file]
    }
    lappend entries [list $kind $pattern $file]
  }
  close $channel
  return $entries
}

# registers of a module, by name, with the reference to their output
proc registers {modules name prefix reference} {
  global known
  if {![info exists known($name)]} {
    set known($name) {}
    dict for {instance entry} [dict get $modules $name cells] {
      lassign $entry cell pins
      if {[regexp {^(SDF[HL]|DFF)\w+_ASAP7} $cell]} {
        set pin [expr {[dict exists $pins QN] ? "QN" : "Q"}]
        lappend known($name) [list [netlist_register_name $instance] "$instance .$pin"]
      }
    }
  }
  set found {}
  foreach register $known($name) {
    lassign $register register_name path
    lappend found [list "$prefix$register_name" "$reference$path"]
  }
  return $found
}

proc prepare {folder list netlists} {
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

  set groups {}
  set checks {}
  set empty {}
  set own [registers $modules $top "" "dut."]
  foreach entry [read_list $list] {
    lassign $entry kind pattern file
    switch $kind {
      output {
        set ports {}
        foreach port [dict get $module order] {
          lassign [dict get $module ports $port] direction width
          if {$direction eq "output" && [netlist_match $pattern $port]} {
            if {$width > 128} {
              error "output $port is wider than the harness compares"
            }
            lappend ports $port
          }
        }
        if {[llength $ports] == 0} {
          lappend empty "output $pattern"
        }
        lappend groups [list output $pattern [llength $ports]]
        foreach port $ports {
          lappend checks "    check_output([expr {[llength $groups] - 1}], \"$port\", $port, cycle);"
        }
      }
      register {
        set matched {}
        foreach register $own {
          if {[netlist_match $pattern [lindex $register 0]]} {
            lappend matched $register
          }
        }
        if {[llength $matched] == 0} {
          lappend empty "register $pattern"
        }
        lappend groups [list register $pattern [llength $matched]]
        foreach register $matched {
          lappend checks "    check_register([expr {[llength $groups] - 1}], \"[lindex $register 0]\", [lindex $register 1]);"
        }
      }
      instances {
        set instances {}
        dict for {instance cell_entry} [dict get $module cells] {
          set cell [lindex $cell_entry 0]
          if {[dict exists $modules $cell] && [netlist_match $pattern $instance]} {
            lappend instances [list $instance $cell]
          }
        }
        if {[llength $instances] == 0} {
          lappend empty "instances $pattern"
        }
        foreach inner [read_list $file] {
          lassign $inner inner_kind inner_pattern
          if {$inner_kind ne "register"} {
            continue
          }
          set matched {}
          foreach instance [lsort -dictionary -index 0 $instances] {
            lassign $instance name cell
            foreach register [registers $modules $cell "" ""] {
              if {[netlist_match $inner_pattern [lindex $register 0]]} {
                lappend matched [list "$name.[lindex $register 0]" "dut.$name.[lindex $register 1]"]
              }
            }
          }
          if {[llength $matched] == 0} {
            lappend empty "register $pattern.$inner_pattern"
          }
          lappend groups [list register "$pattern.$inner_pattern" [llength $matched]]
          foreach register $matched {
            lappend checks "    check_register([expr {[llength $groups] - 1}], \"[lindex $register 0]\", [lindex $register 1]);"
          }
        }
      }
    }
  }
  if {[llength $empty] > 0} {
    foreach line $empty {
      puts "$line: matches nothing in $top"
    }
    puts FAIL
    exit 1
  }

  file mkdir $folder
  set channel [open [file join $folder groups.txt] w]
  foreach group $groups {
    puts $channel $group
  }
  close $channel

  set outputs [lsearch -all -inline -glob $checks "*check_output*"]
  set registers [lsearch -all -inline -glob $checks "*check_register*"]
  set channel [open [file join $folder reset_checks.svh] w]
  puts $channel "localparam int GROUPS = [llength $groups];"
  puts $channel ""
  puts $channel "  task automatic check_outputs(int cycle);"
  puts $channel [join $outputs \n]
  puts $channel "  endtask"
  puts $channel ""
  puts $channel "  task automatic check_registers();"
  puts $channel [join $registers \n]
  puts $channel "  endtask"
  close $channel

  set drives [dict create core_clk core_clk fabric_clk fabric_clk core_rst_n core_rst_n fabric_rst_n fabric_rst_n \
    test_mode 1'b0 scan_en 1'b0 scan_clk 1'b0 ahb_hready 1'b1]
  set channel [open [file join $folder reset_dut.svh] w]
  puts $channel [netlist_instance $top $module $drives]
  close $channel
  puts "$top: [llength $outputs] control outputs and [llength $registers] registers to check"
}

proc report {folder status} {
  set groups {}
  set channel [open [file join $folder groups.txt]]
  while {[gets $channel line] >= 0} {
    lappend groups $line
  }
  close $channel

  set results [dict create]
  set done 0
  set log [file join $folder simulation.log]
  if {[file readable $log]} {
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[regexp {^RESET group (\d+) checked (\d+) unknown (\d+) first (\S+)} $line -> group checked unknown first]} {
        dict set results $group [list $checked $unknown $first]
      } elseif {$line eq "RESET DONE"} {
        set done 1
      }
    }
    close $channel
  }

  set failed [expr {$status != 0 || !$done}]
  set index 0
  foreach group $groups {
    lassign $group kind pattern count
    if {![dict exists $results $index]} {
      puts "$kind $pattern: $count, no result"
      set failed 1
    } else {
      lassign [dict get $results $index] checked unknown first
      if {$kind eq "output"} {
        set label "$kind $pattern: $count ports over $checked samples"
      } else {
        set label "$kind $pattern: $count flops"
      }
      if {$unknown > 0} {
        puts "$label, fail: $unknown unknown, the first $first"
        set failed 1
      } elseif {$checked == 0} {
        puts "$label, fail: nothing checked"
        set failed 1
      } else {
        puts "$label, pass"
      }
    }
    incr index
  }
  if {$status != 0 || !$done} {
    puts "the simulation ended with status $status[expr {$done ? {} : { before the checks}}], see $log"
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
      puts "cannot list the checks: $message"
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
