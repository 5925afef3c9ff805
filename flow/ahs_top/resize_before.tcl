source [file join $::env(TOP_FLOW_DIR) .. common regions_off.tcl]
source [file join $::env(TOP_FLOW_DIR) scan_enable_tree.tcl]
