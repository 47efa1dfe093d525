# Placement checks

source $::env(MDE_ROOT)/flow/checks.tcl
mde_check_macros

# Repair setup on the placed design
# The flow repairs timing only after the clock tree. Repairing here lets placed slack be judged after repair, and leaves the tree's repair less to do.
if {$::env(MDE_PLACE_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -verbose
  detailed_placement
  optimize_mirroring
}

# Check legality
# check_placement stops with an error on a violation, and older releases return a count instead.
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  utl::error FLW 910 "Placement is not legal: $violations"
}
puts "Placement is legal"

# Connect the supplies of cells added since the grid
global_connect
mde_check_supplies
mde_check_sdc
mde_check_constrained

# Report the worst paths at the slow corner
estimate_parasitics -placement
set paths_file $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths_file
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $paths_file
puts "Worst paths written to $paths_file"
foreach corner {slow fast} {
  puts "Corner $corner: setup WNS [format %.1f [worst_slack -max -corner $corner]] ps, TNS [format %.0f [total_negative_slack -max -corner $corner]] ps, hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -corner slow -path_delay max -group_path_count 10 -format end

# Report the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
