# clock muxes
# core_clk and scan_clk meet in their mux at the middle of the spine, so that the run from the pins is
# common to every core register and partition. fabric_clk and scan_clk meet at the east end, among the
# AHB-Lite registers. Placement leaves each mux where its few data nets pull it, so both are moved
# here and legalized before the trees are built from them.
uplevel #0 [list source $::env(TOP_FLOW_DIR)/plan.tcl]
set block [ord::get_db_block]
set scan_loads [lmap iterm [[[$block findBTerm scan_clk] getNet] getITerms] { $iterm getInst }]
set middle_y [expr {($::plan_spine_y0 + $::plan_spine_y1) / 2}]
foreach {clock x} [list core_clk [expr {$::plan_die_w / 2}] fabric_clk [expr {$::plan_die_w - 20}]] {
  set muxes {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm getInst] in $scan_loads} {
      lappend muxes [$iterm getInst]
    }
  }
  set muxes [lsort -unique $muxes]
  if {[llength $muxes] != 1} {
    utl::error FLW 950 "$clock meets scan_clk in [llength $muxes] cells, not in one"
  }
  set mux [lindex $muxes 0]
  set ::scan_mux_pins($clock) {}
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq [[$block findBTerm scan_clk] getNet]} {
      lappend ::scan_mux_pins($clock) [$mux getName]/[[$iterm getMTerm] getName]
    }
  }
  place_inst -name [$mux getName] -location [list $x $middle_y]
  set ::clock_mux($clock) [$mux getName]
  utl::info FLW 951 "[$mux getName], the mux of $clock and scan_clk, moved to ($x, $middle_y)"
}
detailed_placement

# partition clock pins
# The partitions get a trunk of their own after the tree is built (cts_after.tcl), so that their pins
# lead the top's registers by the partitions' own insertion delay. Left on the core clock net, they
# would hold every top register back by the latest partition flop.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ahs_part"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set ::core_clock_net [[$iterm getNet] getName]
  $iterm disconnect
  lappend ::partition_clock_pins [$inst getName]
}
utl::info FLW 952 "[llength $::partition_clock_pins] partition clock pins taken off $::core_clock_net"
