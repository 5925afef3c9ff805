# timing view of a hardened block at one corner
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock to output.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)

# parasitics of the stage
# A placed block has ideal clocks and estimated wires. Once it has a clock tree
# its clocks propagate, and a stage with its own parasitics file is read from it.
set stage [file rootname $::env(VIEW_DB)]
if {![string match 3_* [file tail $stage]]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $stage.spef]} {
  read_spef $stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_OUT)
