source $::env(PLATFORM_DIR)/setRC.tcl

# The top's long nets run along the spine on M4 and M6, so their placement
# estimate takes M4's resistance and capacitance instead of the platform's
# average of the lower layers. Global routing has to confirm it.
set_wire_rc -signal -layer M4
