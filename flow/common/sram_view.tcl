# run-time copy of an SRAM's Liberty without its power tables:
# tclsh sram_view.tcl SOURCE TARGET
# The kit's view charges about 5 mW at 900 MHz through internal_power on both
# clocks, while power and IR runs count 2.0 mW per SRAM on their own.
lassign $argv source target

set in [open $source]
set text [read $in]
close $in

# drop each internal_power and leakage_power group, braces matched
set kept ""
set at 0
while {[regexp -indices -start $at {(internal_power|leakage_power)\s*\([^)]*\)\s*\{} $text match]} {
  lassign $match begin open
  append kept [string range $text $at [expr {$begin - 1}]]
  set depth 1
  set index [expr {$open + 1}]
  while {$depth > 0} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
    }
    incr index
  }
  set at $index
}
append kept [string range $text $at end]
regsub -all -line {^\s*cell_leakage_power\s*:.*$} $kept {} kept

set out [open $target w]
puts -nonewline $out $kept
close $out
