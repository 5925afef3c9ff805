# worst slack of one mode at one corner on a final netlist, with the project's SDC or a written one

foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_spef $::env(SDC_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found ([0-9]+) unannotated} $annotation -> unannotated
puts "SDC drivers without parasitics $unannotated"

# The project's constraints measure the port budgets' reference register on the built tree, so they
# need the flag and propagated clocks. A written SDC gets neither, since it must stand alone.
if {$::env(SDC_ORIGINAL)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if {$::env(SDC_ORIGINAL)} {
  set_propagated_clock [all_clocks]
}

puts [format "SDC slack setup %.2f ps hold %.2f ps" [worst_slack -max] [worst_slack -min]]

if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}
