# Synthesis checks

source $::env(MDE_ROOT)/flow/checks.tcl
mde_check_sdc
mde_check_constrained
