# WIRE ESTIMATES
# The platform's clock estimate assumes 51 ohm/um; clock trunks route on M5, which has about 19, so clock
# wires are estimated on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
