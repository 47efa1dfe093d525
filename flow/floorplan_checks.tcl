# Floorplan checks

source $::env(MDE_ROOT)/flow/checks.tcl
mde_check_macros

# Check the grid
# Cells are not placed yet, so only the macros and the straps are judged here.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
