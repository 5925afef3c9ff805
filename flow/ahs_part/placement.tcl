# SRAMs
# Both stand upright at the engine edge, flush with the core, on either side of
# the die's middle. Their pins (west edge in R0) face each other across the
# channel: the west one is mirrored (MY) and the east one stays R0.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set channel $::env(SRAM_CHANNEL)

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams]
if {[llength $srams] != 2} {
  utl::error FLW 903 "the floorplan expects two SRAMs, the netlist holds [llength $srams]"
}

# the site grid sets the channel's edges
set site 0.054
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set west_x [expr {round(($die_width / 2 - $channel / 2 - $sram_width - $core_x) / $site) * $site + $core_x}]
set east_x [expr {$west_x + $sram_width + $channel}]

foreach inst $srams x [list $west_x $east_x] orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The channel between the SRAMs is kept free in global placement, so that the
# buffers that later hold repair puts on the SRAM inputs, about 50 ps on each at
# every corner, find room beside the pins. The blockage is soft, so legalization
# and repair may still use it, and it keeps clear of the row ends and their taps.
set west_box [[lindex $srams 0] getBBox]
set east_box [[lindex $srams 1] getBBox]
set clear [ord::microns_to_dbu 1.5]
set channel_blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + $clear}] [$west_box yMin] \
  [expr {[$east_box xMin] - $clear}] [$east_box yMax]]
$channel_blockage setSoft

# table bank
# Its registers are held to the middle of the spine edge, beside the lookup pins;
# the home's staging slots take the west and the queue the south between the SRAMs.
# Other cells may share the region.
set die [$block getDieArea]
set bank_width 46.0
set bank_depth 34.0
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set region [odb::dbRegion_create $block bank]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - [ord::microns_to_dbu [expr {$bank_width / 2}]]}] \
  [expr {[$core yMax] - [ord::microns_to_dbu $bank_depth]}] \
  [expr {$middle + [ord::microns_to_dbu [expr {$bank_width / 2}]]}] [$core yMax]
set group [odb::dbGroup_create $region bank]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_bank.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 904 "$members cells of the table bank held to the middle of the spine edge"
