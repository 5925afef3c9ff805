# output port buffers
# Sign-off wants a buffer between every switching port and its logic. The placement's repair drives
# most outputs through a repeater already, so only an output that a partition pin or a register
# drives directly gets a buffer of its own at the port. It is kept as placed, so that the repair
# after the tree does not take it out again.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(TOP_OUTPUT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq {} || [string match BUF* $driver] || [string match TIE* $driver]} {
    continue
  }

  set name output_buffer_$added
  set inner [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block $port_buffer $name]
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$pin xMin] [$pin yMin]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  incr added
}
utl::info FLW 967 "$added output ports driven without a buffer get one"
