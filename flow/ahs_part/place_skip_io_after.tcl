source [file join [file dirname [file normalize [info script]]] .. common scan_stitch.tcl]

# scan output buffers
# Only the inputs get port buffers, so each chain's last flop reaches its
# scan_out pin through a buffer of its own. Global placement takes out every
# buffer that it finds unless it is held.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
}
global_connect
