source $::env(TOP_FLOW_DIR)/final_layers.tcl
source $::env(TOP_FLOW_DIR)/threshold_recovery.tcl
