# eqcheck job: the reference against the copy of the layout's netlist
# An x that the reference's findings name (a read past the end of an array, say)
# may take any value in the netlist, as gatesyn's help on ref advises.
lassign $argv top threads seconds findings
set libraries [lrange $argv 4 end]

set golden_x free
set in [open $findings]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $in

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap library $libraries { string cat '$library' }] {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \['core_clk'\]"
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: $seconds"
puts "report_json: 'report.json'"
