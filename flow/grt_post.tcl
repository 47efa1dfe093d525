# After global routing

# Split the clock nets whose far loads lag on global-route parasitics
# The split comes first, so that the repair below sees the clock as it will be routed. In run r12 the repair came
# first, and the split then moved the u_cost and u_intra clocks 87 ps apart, which left setup at -31.2 ps and hold at
# -15.8 ps for the routed ECO.
source $::env(MDE_ROOT)/flow/cts_balance.tcl
source $::env(MDE_ROOT)/flow/clock_split.tcl
global_route -start_incremental
mde_split_clock_nets $::env(MDE_CLOCK_SPLIT_LAG) clock_split
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_split.rpt

# Read the constraints again, since the split moved the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(MDE_SDC)
set_propagated_clock [all_clocks]

# The split edits the database directly, which leaves the estimator's record of changed nets behind, and the resizer
# then refuses to start (EST-0104, inconsistent parasitics state). Estimating on placement first clears that record;
# the global-route estimate then replaces it. On gcd with the split forced, the repair stopped with EST-0104 after a
# global-route estimate alone and ran after both.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair on global-route parasitics
# Run r11 reached this point with setup at -83.7 ps (375 endpoints) and hold at -33.1 ps, since the tree's repair
# judged wires by placement estimates, and the routed ECO was left the whole repair on a routed block, where every
# change is routed again in detail. Repairing here leaves the ECO the difference between these estimates and the
# extracted wires. Cells that the repair adds or moves have their nets routed again incrementally, as in the flow's
# own repair at this stage (SKIP_INCREMENTAL_REPAIR).
foreach corner $::env(CORNERS) {
  puts [format "Global route before repair, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set ::env(SLEW_MARGIN) $::env(MDE_GRT_SLEW_MARGIN)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(MDE_GRT_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "Global route after repair, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Repair again what legalization and rerouting took back
# In run r19 the repair ended at its margins (setup +20.0 ps, hold +10.0 ps), and the legalization and incremental
# routing of its 459 new cells left setup at -3.7 ps and hold at -3.6 ps. Each further round repairs to the same
# margins and moves fewer cells, until both slacks are back above half their margins.
for {set round 1} {$round <= $::env(MDE_GRT_REPAIR_ROUNDS)} {incr round} {
  if {[sta::worst_slack -max] >= $::env(MDE_GRT_SETUP_MARGIN) / 2.0 &&
      [sta::worst_slack -min] >= $::env(HOLD_SLACK_MARGIN) / 2.0} break
  repair_timing_helper -setup
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    puts [format "Global route after repair round %d, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $round $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_worst_slack -max
report_worst_slack -min

# Judge the design for detailed routing
# The routed ECO only swaps threshold flavours, which reach a few ps, so detailed routing starts only within that
# reach of the estimate: setup and hold WNS above the limits (ps) below on the global-route estimate, and core_clk
# skew at the slow corner within its own limit (ps). The skew is taken on the placement estimate, whose clock wire
# is fitted to the extraction (run r22): the global-route estimate keeps the platform's M5 capacitance for clock
# wire, and in run r24 it read 71.2 ps on the tree that the fitted estimate put at 55.0 ps. MDE_GRT_GATE=0 reports
# without stopping.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
estimate_parasitics -placement
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend clock_pins $pin
  }
}
sta::find_timing -full_update
set arrivals {}
foreach pin $clock_pins {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \^max core_clk \^ \(clock prop\)} [$path tag]]} {
      lappend arrivals [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
}
if {![llength $arrivals]} {
  utl::error FLW 952 "Global route gate: core_clk reaches no clock pin at the slow corner"
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
estimate_parasitics -global_routing
set verdict [expr {$setup >= $::env(MDE_GRT_GATE_SETUP) && $hold >= $::env(MDE_GRT_GATE_HOLD) &&
  $skew <= $::env(MDE_GRT_GATE_SKEW) ? "pass" : "fail"}]
puts [format "Global route gate: %s, setup WNS %.1f ps (at least %s), hold WNS %.1f ps (at least %s),\
  core_clk skew %.1f ps over %d clock pins (at most %s)" $verdict $setup $::env(MDE_GRT_GATE_SETUP) $hold \
  $::env(MDE_GRT_GATE_HOLD) $skew [llength $arrivals] $::env(MDE_GRT_GATE_SKEW)]
if {$verdict eq "fail" && $::env(MDE_GRT_GATE)} {
  write_db $::env(RESULTS_DIR)/5_1_grt_gate.odb
  utl::error FLW 953 "Global route gate failed; detailed routing is not started, and the database is kept as 5_1_grt_gate.odb"
}
