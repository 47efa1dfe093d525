# Parasitic estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wire estimate
# Estimate clock nets as M5, where the tree mostly runs. The platform's blended clock value is about 51 ohm/um against 19 on M5.
set_wire_rc -clock -layer M5
