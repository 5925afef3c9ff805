# eqcheck job: the reference against the copy of the layout's netlist
# An x of the reference is free, so the netlist must agree whatever value it holds.
lassign $argv top threads seconds
set libraries [lrange $argv 3 end]

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap library $libraries { string cat '$library' }] {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['core_clk'\]"
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: $seconds"
puts "report_json: 'report.json'"
