# port budget reference at one corner
# Sign-off times each corner in a session of its own, where a port budget
# counts from the register nearest that corner's mean clock arrival. With both
# corners loaded, the SDC's at_mean_arrival takes one register for both, which
# read the partition's outputs about 20 ps worse and its inputs 20 ps better at
# SS than sign-off did. A step that sets ::port_reference_corner before it
# reads the SDC gets sign-off's register of that corner.
#
# On the same layout, parasitics and libraries, the flow's timer then still
# read every output's setup slack 26.9 to 37.3 ps below sign-off's and most
# inputs' within 0.8 ps, a difference in how the two count an output from the
# reference register (runs/partition_port_shares.rst). The SDC
# takes ::port_output_allowance, PORT_OUTPUT_ALLOWANCE of the flow's settings,
# off every output delay in such a step.
set ::port_output_allowance $::env(PORT_OUTPUT_ALLOWANCE)
proc port_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    utl::error FLW 940 "no clock arrival of $clock at corner $corner (corners: [dict keys $found])"
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  utl::info FLW 941 [format "port budgets of %s at %s count from %s, %.1f ps from the mean of %.1f ps" \
    $clock $corner $label $offset $mean]
  return [list -clock $clock -reference_pin $pin]
}
