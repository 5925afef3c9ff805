# netlist of one stage's database (STAGE_DB), for telling which stage added a cell

if {![file readable $::env(STAGE_DB)]} {
  puts "FAIL stage netlist: missing input $::env(STAGE_DB)"
  exit 1
}
read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
