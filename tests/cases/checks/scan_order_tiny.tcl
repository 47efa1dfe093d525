# Small netlist stitched again in leaf order

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set root [file normalize [file dirname [info script]]/../../..]
set work [file normalize $::env(SCAN_ORDER_WORK)]
set pending [file normalize $::env(SCAN_ORDER_PENDING)]
file mkdir $work [file dirname $pending]
file delete $pending

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog [file dirname [info script]]/scan_order_tiny.v
link_design mde_top
initialize_floorplan -die_area {0 0 40 20} -core_area {1.08 1.08 38.92 18.92} -site asap7sc7p5t

# Spread the cells on a grid in name order
# Legal rows are not needed, since only the order of the chains is judged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set position 0
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  $inst setLocation [expr {round((1.08 + ($position % 8) * 4.5) * $dbu)}] [expr {round((1.08 + ($position / 8) * 1.62) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr position
}
puts "scan_order: $position cells placed"

# Stitch again from a copy of the chain file
file copy -force $::env(SCAN_ORDER_CHAINS) $work/scan_chains_placed.txt
set ::env(MDE_ROOT) $root
set ::env(MDE_SCAN_CHAINS) $work/scan_chains.txt
set ::mde_balance_prefix clock_balance
if {[catch {source $root/flow/scan_order.tcl} message]} {
  set file [open $pending w]
  puts $file "scan_order  $message"
  close $file
  puts "scan_order: FAIL, $message"
  exit 1
}
write_verilog $work/scan_order_tiny.v
puts "scan_order: PASS, netlist and chains written to $work"
