# Times the partition's final layout at one corner and mode with the libraries,
# parasitics and effective constraints that a sign-off run wrote, and reports
# the paths through one output and one input port in full, clock paths
# included. Run once in the flow's timer and once in OpenROAD on the same
# inputs to compare how each counts a port against its reference register
# (runs/partition_port_shares.rst, section The outputs' offset).
#
#   PORT_RUN     the sign-off run's folder (its --out)
#   PORT_DB      the layout database that the timer can read
#   PORT_CORNER  SS, TT or FF (default SS); PORT_MODE func or shift (default func)
#   PORT_OUTPUT, PORT_INPUT  the ports to report (default mig_out_msg[66], mig_in_msg[8])
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set run [setting PORT_RUN ""]
if {$run eq ""} { error "PORT_RUN is not set" }
set corner [setting PORT_CORNER SS]
set mode [setting PORT_MODE func]
set here $run/timing/$mode/$corner
foreach file [list $here/sta.tcl $here/effective.sdc $run/parasitics/$corner.spef [setting PORT_DB ""]] {
  if {![file exists $file]} { error "missing $file" }
}
# the libraries that the sign-off run read at this corner
set line [exec grep {^set ::so::libs } $here/sta.tcl]
set libraries [regexp -all -inline {"[^"]+"} $line]
if {![llength $libraries]} { error "no libraries in $here/sta.tcl" }
foreach library $libraries { read_liberty [string trim $library \"] }
read_db $::env(PORT_DB)
read_spef $run/parasitics/$corner.spef
# the effective constraints are written in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kOhm
read_sdc $here/effective.sdc
puts "worst setup [worst_slack -max] ns, worst hold [worst_slack -min] ns"
set output [get_ports [setting PORT_OUTPUT {mig_out_msg[66]}]]
set input [get_ports [setting PORT_INPUT {mig_in_msg[8]}]]
if {![llength $output] || ![llength $input]} { error "a port to report was not found" }
foreach delay {max min} {
  report_checks -path_delay $delay -to $output -format full_clock_expanded -digits 4
  report_checks -path_delay $delay -from $input -format full_clock_expanded -digits 4
}
