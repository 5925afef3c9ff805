# the floorplan as DEF, for the IR map and the pictures
write_def $::env(RESULTS_DIR)/2_floorplan.def
