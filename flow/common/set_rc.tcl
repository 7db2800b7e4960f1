# ----------------------------------------------------------------------
# set_rc.tcl    Wire parasitics for placement estimates
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, whose resistance is well below
# the platform's 51 ohm/um clock estimate.
set_wire_rc -clock -layer M5
