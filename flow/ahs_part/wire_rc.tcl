source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree routes on M4 and above, so its estimate takes M5's resistance
# instead of the platform's, which is more than twice as high.
set_wire_rc -clock -layer M5
