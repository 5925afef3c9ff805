# eqcheck job: the original RTL against a netlist of a mutated copy, both from reset
# Registers are free in mode reset, so a mutant that only changes next states
# that no input sequence reaches from reset still proves equal. Registers that
# no reset sets power up alike in both designs, since they drive the SRAM
# address pins even while nothing is read. A clock gate counts as the load
# enable of its registers, so that a mutant that opens a gate only to load a
# value that is never read is judged at the ports, not at the gate's pin.
lassign $argv top level threads seconds
set libraries [lrange $argv 4 end]

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap library $libraries { string cat '$library' }] {, }]\]"
puts "mode: reset"
puts "reset_cycles: 8"
puts "unset_registers: coupled"
puts "clock_gates: as_enables"
puts "golden_x: free"
puts "coarse_cells: true"

# clocks, resets and the functional mode
if {$level eq "top"} {
  puts "clock: \['core_clk', 'fabric_clk'\]"
  puts "reset: {core_rst_n: 0, fabric_rst_n: 0}"
  puts "constants: {scan_en: 0, test_mode: 0, scan_clk: 0}"
  puts "control_rule: off"
} else {
  puts "clock: \['core_clk'\]"
  puts "reset: {core_rst_n: 0}"
  puts "constants: {scan_en: 0, test_mode: 0}"
}

puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: $seconds"
puts "report_json: 'report.json'"
puts "trace_vcd: 'difference.vcd'"
