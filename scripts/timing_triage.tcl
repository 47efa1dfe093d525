# Worst setup endpoints by unit

set odb $::env(TRIAGE_ODB)
set sdc $::env(TRIAGE_SDC)
set count [expr {[info exists ::env(TRIAGE_COUNT)] ? $::env(TRIAGE_COUNT) : 2000}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner
foreach group {AO OA SIMPLE INVBUF} {
  foreach vt {LVT SLVT} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb
read_sdc $sdc

# Hold scan_en in functional mode, as sign-off does
if {[info exists ::env(TRIAGE_FUNC)]} {
  set_case_analysis 0 [get_ports scan_en]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Estimate wires from the placement
estimate_parasitics -placement

# Count failing endpoints by unit
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0]
array set worst {}
array set failing {}
foreach path $paths {
  set pin [get_full_name [$path pin]]
  set unit [lindex [split $pin "/"] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  regsub {\..*$} $unit {} unit
  set slack [expr {[$path slack] * 1e12}]
  incr failing($unit)
  if {![info exists worst($unit)] || $slack < $worst($unit)} {
    set worst($unit) $slack
  }
}
puts "triage: [llength $paths] failing endpoints (at most $count listed)"
foreach unit [lsort [array names failing]] {
  puts [format "triage: %-28s %6d endpoints, worst %8.1f ps" $unit $failing($unit) $worst($unit)]
}

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_wns
report_tns
