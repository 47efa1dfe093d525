# Cliffrose-MDE flow constraints

# Source the functional constraints by the project's path, because the flow reads a copy of this file from its results folder.
source $::env(MDE_ROOT)/constraints/mde_func.sdc

# Scan enable free
# Release scan_en so that repair also sees the shift paths into every scan input. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# scan_en only changes between shift cycles of 10 ns. Bound it to half a shift period in both clock domains, in place of the core_clk period and the crossing bound.
set_max_delay 5000 -from [get_ports scan_en]
# Drop its hold check, because sign-off holds scan_en constant in each mode.
set_false_path -hold -from [get_ports scan_en]
