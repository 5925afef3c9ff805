proc netlist_bits {text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach item [split [string range $text 1 end-1] ,] {
      lappend bits [string trim $item]
    }
    return $bits
  }
  return [list $text]
}

# A module is a dict of its ports (direction, width and range), their order and
# its cells (instance to cell name and pins). A pin holds its bit nets, most
# significant first.
proc netlist_read {path} {
  if {![file readable $path]} {
    error "netlist $path cannot be read"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all -line {//.*$} $text {} text

  set modules [dict create]
  set start 0
  while {[regexp -start $start -indices {\mmodule\s+(\S+?)\s*\(} $text whole name]} {
    set module_name [string range $text {*}$name]
    set finish [string first endmodule $text [lindex $whole 1]]
    if {$finish < 0} {
      error "module $module_name in $path has no end"
    }
    set body [string range $text [lindex $whole 0] [expr {$finish - 1}]]
    set start [expr {$finish + 9}]

    set ports [dict create]
    set order {}
    set cells [dict create]
    set assigns 0
    foreach statement [lrange [split $body \;] 1 end] {
      set statement [string trim $statement]
      if {$statement eq "" || [string match wire* $statement] || [string match supply* $statement]} {
        continue
      }
      if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low port]} {
        set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
        dict set ports $port [list $direction $width [expr {$high eq "" ? -1 : $high}] [expr {$low eq "" ? -1 : $low}]]
        lappend order $port
        continue
      }
      # an assignment joins two nets, as a buffer would
      if {[regexp {^assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)$} $statement -> target source]} {
        dict set cells "assign[incr assigns]" [list assign [dict create A [list [string trim $source]] Y [list [string trim $target]]]]
        continue
      }
      if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell instance connections]} {
        error "unreadable statement in $module_name: [string range $statement 0 80]"
      }
      set pins [dict create]
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
        dict set pins $pin [netlist_bits $net]
      }
      dict set cells $instance [list $cell $pins]
    }
    dict set modules $module_name [dict create ports $ports order $order cells $cells]
  }
  if {[dict size $modules] == 0} {
    error "no module in $path"
  }
  return $modules
}

# bit nets of a port, as the connections name them
proc netlist_port_bits {module port} {
  lassign [dict get $module ports $port] direction width high low
  if {$high < 0} {
    return [list $port]
  }
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# a register's name without the escape and the suffix that synthesis adds
proc netlist_register_name {instance} {
  regsub {^\\} $instance {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# glob match where only * is special
proc netlist_match {pattern name} {
  global netlist_globs
  if {![info exists netlist_globs($pattern)]} {
    set netlist_globs($pattern) [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
  }
  return [string match $netlist_globs($pattern) $name]
}

# An instance of the module for a testbench: the inputs named in drives take
# the given expressions and the others are tied low, and every output drives a
# wire of its own name.
proc netlist_instance {module_name module drives} {
  set lines {}
  set connections {}
  foreach port [dict get $module order] {
    lassign [dict get $module ports $port] direction width high low
    if {$direction eq "output"} {
      set range [expr {$high < 0 ? "" : "\[$high:$low\] "}]
      lappend lines "  wire ${range}$port;"
      lappend connections "    .$port ($port)"
    } elseif {[dict exists $drives $port]} {
      lappend connections "    .$port ([dict get $drives $port])"
    } else {
      lappend connections "    .$port ('0)"
    }
  }
  lappend lines "" "  $module_name dut (" [join $connections ",\n"] "  );"
  return [join $lines \n]
}
