# clock tree and slack by corner
# A partition's flops sit behind its clock pin by the insertion delay of its timing view, which the
# latency and skew figures add in.
foreach corner $::env(CORNERS) {
  puts "clock tree at the $corner corner"
  report_clock_latency -include_internal_latency -scenes $corner -digits 1
  report_clock_skew -setup -include_internal_latency -scenes $corner -digits 1
  report_clock_skew -hold -include_internal_latency -scenes $corner -digits 1
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ahs_part" *] -filter "name == core_clk"] {
    puts "arrival at [get_full_name $pin]"
    report_arrival -scene $corner -digits 1 $pin
  }
  puts [format "slack at the %s corner: setup %.1f ps, total %.1f ps, hold %.1f ps, total %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
