# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain rising-edge flop for its scan twin
# Flops with an asynchronous clear (reset synchronizers and the three port flops) have no scan twin and stay as they are.
# odb cannot swap masters with different pins, so each flop is rebuilt under its own name with its nets.
set swapped 0
set scan_area 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
      lappend left_out "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
  set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight]}]
}

# Report
set dbu [$block getDbUnitsPerMicron]
puts [format "Scan swap: %d flops now SDFH, %.1f um2" $swapped [expr {double($scan_area) / $dbu / $dbu}]]
puts "Scan swap: [llength $left_out] sequential cells stay off the chains"
foreach entry $left_out {
  puts "  $entry"
}
