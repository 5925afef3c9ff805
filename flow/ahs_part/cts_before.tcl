# SRAM clock pins
# The tree builder would put both SRAMs on a macro tree of their own, clocked
# well ahead of the registers that read and write them. Their clock pins leave
# the clock net here and join the register tree's nearest leaf after the tree
# is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# table bank region
# The bank's region has held its cells through placement. Kept for the tree, it walled the tree's
# buffers for the bank's flops and clock gates into one column on its east edge, 15 to 25 um from
# what they drive, where they made the partition's worst clock hot spot and 89 ps of skew.
source [file join [file dirname [file normalize [info script]]] .. common regions_off.tcl]
