# Routed ECO by threshold swaps

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MDE_ROOT)/flow/eco_procs.tcl

# Check the inputs
set input_odb $::env(MDE_ECO_INPUT)/5_route.odb
set input_sdc $::env(MDE_ECO_INPUT)/5_route.sdc
set input_spef $::env(RESULTS_DIR)/5_eco_input.spef
foreach path [list $input_odb $input_sdc $input_spef $::env(MDE_SDC)] {
  if {![file readable $path]} {
    error "ECO input $path is missing"
  }
}
if {[file normalize $::env(MDE_ECO_INPUT)] eq [file normalize $::env(RESULTS_DIR)]} {
  error "ECO input and output are both in $::env(RESULTS_DIR)"
}
puts "ECO swaps on $input_odb"

# Read the routed design and its extraction
# The routed database holds only the flavours that the flow placed, and a swap needs the target's master.
mde_read_design $input_odb $input_sdc [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set block [ord::get_db_block]
set db [ord::get_db]
mde_read_spef $input_spef
set ::clock_tree_built 1
log_cmd source $::env(MDE_SDC)
set_propagated_clock [all_clocks]
mde_report_slack before

# Flavours from slowest to fastest
# Swaps keep a cell's outline and pins, so no wire changes. SLVT is held to its share of the standard cells.
set flavours {R L SL}
set setup_margin $::env(MDE_ECO_SETUP_MARGIN)
set hold_margin $::env(MDE_ECO_HOLD_MARGIN)
set slew_margin $::env(MDE_ECO_SLEW_MARGIN)
set slvt_limit $::env(MDE_ECO_SLVT_LIMIT)

set ::swaps {}
set wires_before [mde_wire_summary]
lassign [mde_flavour_counts] cells fastest
puts "ECO wires before: $wires_before"

# Swap in passes, each timed afresh at its end
# A pass judges each swap on the timer's incremental update. Reading the extraction again at the end of a pass drops
# that state, and the next pass starts from the fresh figures: in the first trial on run r19 the incremental figures
# showed hold met while the fresh ones read -7.9 ps at the fast corner.
for {set pass 1} {$pass <= $::env(MDE_ECO_SWAP_PASSES)} {incr pass} {
  set swaps_before [llength $::swaps]

  # Speed up setup paths
  # Cells on a failing path go one flavour faster, the slowest stage first, while hold through them stays at its margin.
  for {set round 1} {$round <= $::env(MDE_ECO_SWAP_ROUNDS)} {incr round} {
    set paths [mde_failing_paths max $setup_margin]
    set swapped 0
    foreach path $paths {
      lassign $path endpoint entries
      foreach entry $entries {
        lassign $entry inst pin
        if {[mde_pin_slack $endpoint max to] >= $setup_margin} break
        set flavour [mde_flavour [$inst getMaster]]
        if {$flavour eq "" || $flavour eq "SL"} continue
        set faster [lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
        if {$faster eq "SL" && 100.0 * ($fastest + 1) / $cells > $slvt_limit} continue
        set other [mde_flavour_master [$inst getMaster] $faster]
        if {$other eq ""} continue
        set before [mde_pin_slack $endpoint max to]
        set hold_floor [expr {min($hold_margin, [mde_pin_slack $pin min through])}]
        set test [list expr "\[mde_pin_slack [list $endpoint] max to\] > $before + 0.05 &&
          \[mde_pin_slack [list $pin] min through\] >= $hold_floor"]
        if {[mde_try_swap $inst $other $test]} {
          incr swapped
          if {$faster eq "SL"} {
            incr fastest
          }
        }
      }
    }
    puts "ECO pass $pass, setup round $round: [llength $paths] endpoints under the margin, $swapped cells swapped"
    if {!$swapped} break
  }

  # Slow down hold paths
  # Cells on a failing path go one flavour slower, hold buffers first, while setup through them stays at its margin.
  for {set round 1} {$round <= $::env(MDE_ECO_SWAP_ROUNDS)} {incr round} {
    set paths [mde_failing_paths min $hold_margin]
    set swapped 0
    foreach path $paths {
      lassign $path endpoint entries
      set buffers {}
      set others {}
      foreach entry $entries {
        if {[string match HB* [[[lindex $entry 0] getMaster] getName]]} {
          lappend buffers $entry
        } else {
          lappend others $entry
        }
      }
      foreach entry [concat $buffers $others] {
        lassign $entry inst pin
        if {[mde_pin_slack $endpoint min to] >= $hold_margin} break
        set flavour [mde_flavour [$inst getMaster]]
        if {$flavour eq "" || $flavour eq "R"} continue
        set slower [lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
        set other [mde_flavour_master [$inst getMaster] $slower]
        if {$other eq ""} continue
        set before [mde_pin_slack $endpoint min to]
        set setup_floor [expr {min($setup_margin, [mde_pin_slack $pin max through])}]
        set test [list expr "\[mde_pin_slack [list $endpoint] min to\] > $before + 0.05 &&
          \[mde_pin_slack [list $pin] max through\] >= $setup_floor"]
        if {[mde_try_swap $inst $other $test]} {
          incr swapped
          if {$flavour eq "SL"} {
            incr fastest -1
          }
        }
      }
    }
    puts "ECO pass $pass, hold round $round: [llength $paths] endpoints under the margin, $swapped cells swapped"
    if {!$swapped} break
  }

  # Strengthen the drivers of slew misses
  # A driver goes one flavour faster while hold through its output stays at its margin. A miss on a net that a port
  # drives, or whose driver is already the fastest flavour, is left and listed.
  set slew_swaps 0
  set slew_left {}
  set drivers_tried {}
  foreach miss [mde_slew_misses $slew_margin] {
    lassign $miss pin_name limit slew
    set pin [get_pins -quiet $pin_name]
    set driver ""
    if {$pin ne ""} {
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
    }
    set over [expr {$slew > $limit}]
    if {$driver eq ""} {
      if {$over} {
        lappend slew_left "$pin_name ([format %.1f $slew] ps, no cell drives it)"
      }
      continue
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      if {$over} {
        lappend slew_left "$pin_name ([format %.1f $slew] ps, tie cell [$inst getName])"
      }
      continue
    }
    if {[dict exists $drivers_tried [$inst getName]]} continue
    dict set drivers_tried [$inst getName] 1
    set flavour [mde_flavour [$inst getMaster]]
    set other ""
    if {$flavour in {R L}} {
      set faster [lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
      if {$faster ne "SL" || 100.0 * ($fastest + 1) / $cells <= $slvt_limit} {
        set other [mde_flavour_master [$inst getMaster] $faster]
      }
    }
    if {$other eq ""} {
      if {$over} {
        lappend slew_left "$pin_name ([format %.1f $slew] ps, driver [$inst getName] is [[$inst getMaster] getName] already)"
      }
      continue
    }
    set output [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$output eq ""} {
      error "ECO slew: no timer pin for the driver [$inst getName]"
    }
    set hold_floor [expr {min($hold_margin, [mde_pin_slack $output min through])}]
    set test [list expr "\[mde_pin_slack [list $output] min through\] >= $hold_floor"]
    if {[mde_try_swap $inst $other $test]} {
      incr slew_swaps
      if {$faster eq "SL"} {
        incr fastest
      }
    } elseif {$over} {
      lappend slew_left "$pin_name ([format %.1f $slew] ps, a faster driver breaks hold)"
    }
  }
  puts "ECO pass $pass, slew: $slew_swaps drivers swapped"

  # Time the pass afresh
  mde_read_spef $input_spef
  mde_report_slack "pass $pass"
  if {[llength $::swaps] == $swaps_before} break
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && ![llength [mde_slew_misses 0]]} break
}
foreach line $slew_left {
  puts "ECO slew miss left: $line"
}

# List the swaps
set counts [dict create]
foreach swap $::swaps {
  lassign $swap name from to
  dict incr counts "[mde_flavour [$db findMaster $from]] to [mde_flavour [$db findMaster $to]]"
}
puts "ECO swaps: [llength $::swaps] cells ([join [lmap {key value} $counts {expr {"$value $key"}}] {, }])"
set out [open $::env(REPORTS_DIR)/5_eco_swaps.txt w]
foreach swap $::swaps {
  puts $out [join $swap " "]
}
close $out
lassign [mde_flavour_counts] cells fastest
puts [format "ECO SLVT share: %.1f%% (%d of %d standard cells)" [expr {100.0 * $fastest / $cells}] $fastest $cells]

# Check that the wires are unchanged
set wires_after [mde_wire_summary]
puts "ECO wires after: $wires_after"
if {$wires_after ne $wires_before} {
  error "ECO swaps changed the routed wires"
}
mde_report_slack after
report_check_types -max_slew -max_count 100 -violators
report_checks -path_delay min -group_path_count 5 -slack_max 0 -fields {slew cap input_pins} -digits 1
report_checks -path_delay max -group_path_count 5 -slack_max 0 -fields {slew cap input_pins} -digits 1

# Write the database for the flow's last stages
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
