# Cliffrose-MDE flow constraints

# Source the functional constraints by the project's path, because the flow reads a copy of this file from its results folder.
source $::env(MDE_ROOT)/constraints/mde_func.sdc

# Scan enable free
# Release scan_en so that repair also sees the shift paths into every scan input. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# scan_en only changes between shift cycles of 10 ns, so it gets ten core_clk periods to reach every flop and clock gate.
set_multicycle_path -setup 10 -from [get_ports scan_en]
# Keep the hold check of scan_en at the launch edge to match.
set_multicycle_path -hold 9 -from [get_ports scan_en]
