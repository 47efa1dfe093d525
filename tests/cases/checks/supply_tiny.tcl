# Supply check on the small layout

set root [file normalize [file dirname [info script]]/../../..]
set pending [file normalize $::env(SUPPLY_PENDING)]
file mkdir [file dirname $pending]
file delete $pending
read_db $::env(SUPPLY_ODB)
source $root/flow/checks.tcl

# Connect every standard cell's supply pins
set block [ord::get_db_block]
foreach {net_name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $net_name] eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Add a buffer after the connection, as the scan stitching does, unless the case is good
if {$::env(SUPPLY_CASE) eq "open"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master u_late_buffer]
  $inst setLocation 2160 2160
  $inst setPlacementStatus PLACED
  puts "supply: u_late_buffer added after the connection"
}

# The small layout has no grid, so only the pins are judged
if {[catch {mde_check_supplies none} message]} {
  set file [open $pending w]
  puts $file "supply  $message"
  close $file
  puts "supply: FAIL, $message"
  exit 1
}
puts "supply: PASS"
