# straps over the spine's hot spots
source $::env(TOP_FLOW_DIR)/pdn_hot_spots.tcl

# the floorplan as DEF, for the IR map and the pictures
write_def $::env(RESULTS_DIR)/2_floorplan.def
