# placed timing of one mode at one corner, with the sign-off constraints of the mode
foreach library $::env(MODE_LIBS) {
  read_liberty $library
}
read_db $::env(MODE_DB)
read_sdc $::env(MODE_SDC)
source $::env(MODE_WIRES)
estimate_parasitics -placement

puts [format "MODE %s %s setup %.1f ps total %.1f ps hold %.1f ps total %.1f ps" \
  $::env(MODE_NAME) $::env(MODE_CORNER) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
