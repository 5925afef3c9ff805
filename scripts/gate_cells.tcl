if {[llength $argv] != 2} {
  puts stderr "usage: gate_cells.tcl KIT_VERILOG_FOLDER OUTPUT"
  exit 2
}
lassign $argv folder output

set sources [glob -nocomplain [file join $folder asap7sc7p5t_*_RVT_*.v]]
lappend sources [file join $folder empty.v]
if {[llength $sources] < 6} {
  puts stderr "the cell models in $folder are incomplete"
  exit 1
}

# The kit models the regular threshold only, so the low and super-low threshold
# cells are copies under their own names. Flop outputs get 10 ps, so that a
# clock that passes more buffers than its neighbour's cannot take the
# neighbour's new value in a zero-delay run.
set result [open $output w]
set delayed 0
foreach source [lsort $sources] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  incr delayed [regsub -all -line {^(\s*buf\s*)\((QN?, int_fwire_IQN?\);)} $text {\1#0.01 (\2} text]
  foreach threshold {R L SL} {
    puts $result [regsub -all {(\mmodule\s+\w+_ASAP7_75t_)R\M} $text "\\1$threshold"]
  }
}
close $result

if {$delayed == 0} {
  file delete $output
  puts stderr "no flop output found in the cell models of $folder"
  exit 1
}
