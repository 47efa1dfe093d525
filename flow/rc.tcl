# Parasitic estimates

# Signal wire and layers keep the platform's values. On r19 the signal path stages were within 0.3 ps of the extraction on average (run r22).
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wire estimate
# M5's resistance with 0.152 fF/um, fitted to r19's extracted tree (run r22), so that its stage delays agree within 1 ps on average.
# The platform's M5 value of 0.172 fF/um made every trunk and branch stage 1 to 1.5 ps slower than extracted.
set_wire_rc -clock -resistance 1.93E-02 -capacitance 1.52E-01
