# Routed ECO procedures

# Read a database with its constraints, libraries and layer parasitics
# Cell libraries in the list lefs that the database lacks are added ahead of the Liberty files, which link only to
# masters that exist when they are read.
proc mde_read_design {odb sdc {lefs {}}} {
  log_cmd read_db $odb
  set present [lmap lib [[ord::get_db] getLibs] {$lib getName}]
  foreach lef $lefs {
    if {[file rootname [file tail $lef]] ni $present} {
      log_cmd read_lef -library $lef
    }
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

# Read the extracted input at every corner
# The one extraction serves both timing corners, since ASAP7 has one set of RC rules.
# Each corner reads the SPEF on its own, because one read_spef for all corners left hold at the fast corner off.
proc mde_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Slack and electrical checks
# report_check_types runs ahead of the counts, because the fanout count alone crashes in CheckFanouts::check.
proc mde_report_slack {when} {
  report_check_types -max_fanout
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [sta::worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [format "ECO %s: %d setup and %d hold endpoints failing, %d slew, %d capacitance and %d fanout violations" $when \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# The net on a pin that the router names, such as u_ctrl/lane_jobs_n\[1\]$_DFF_P_/SE
# The database holds the cell's name with its brackets escaped, as the router prints it; in run r13 the name without
# the backslashes found nothing. A name given without them is tried with them too.
proc mde_pin_net {block pin_name} {
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set plain [string map {\\ {}} $inst_name]
  set inst "NULL"
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $plain] $plain] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} break
  }
  if {$inst eq "NULL"} {
    error "ECO pin $pin_name: its cell is not in the design"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO pin $pin_name has no net in the design"
  }
  return [$iterm getNet]
}

# Count standard cells and the fastest flavour, fill and taps left out
proc mde_flavour_counts {} {
  set cells 0
  set fastest 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr fastest
    }
  }
  return [list $cells $fastest]
}

# The master of a cell in another flavour, or "" where there is none
proc mde_flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$flavour]
  if {$other eq "NULL" || [get_lib_cells -quiet $stem$flavour] eq ""} {
    return ""
  }
  return $other
}

# Compare outlines and pin shapes of two masters
proc mde_same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  set shapes {}
  foreach candidate [list $master $other] {
    set list {}
    foreach mterm [$candidate getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend list [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend shapes [lsort $list]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Count the routed nets and the entries and shapes of their wires
proc mde_wire_summary {} {
  set nets 0
  set entries 0
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    incr entries [$wire length]
    incr shapes [$wire count]
  }
  return "$nets nets, $entries wire entries, $shapes shapes"
}

# Cells that a path passes through, with their output pins and stage delays, clock tree cells left out
proc mde_path_cells {path_end} {
  set cells {}
  set previous_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![[$inst getMaster] isBlock]} {
        lappend cells [list $inst $pin [expr {$previous_arrival eq "" ? 0.0 : $arrival - $previous_arrival}]]
      }
    }
    set previous_arrival $arrival
  }
  return [lsort -real -decreasing -index 2 $cells]
}

# Endpoints under a slack, each with the cells of its worst path
# The paths are read out before any swap, since a swap leaves the timer's path objects stale.
proc mde_failing_paths {min_max slack} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack] {
    lappend paths [list [get_property $path_end endpoint] [mde_path_cells $path_end]]
  }
  return $paths
}

# Worst slack of the paths to or through a pin
# Path searches are used, because reading a pin's slack property between swaps left the timer's later
# results wrong (setup WNS -826.6 ps after the second swap on gcd, against -83.0 ps timed afresh).
proc mde_pin_slack {pin min_max how} {
  set path_end [find_timing_paths -path_delay $min_max -$how $pin]
  if {$path_end eq ""} {
    return 1e30
  }
  return [get_property $path_end slack]
}

# The flavour of a master, or "" where it has none
proc mde_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# Swap a cell, and keep the swap only if the test holds
# The database's callbacks carry the swap to the timer. Both masters must have the same outline and pins.
proc mde_try_swap {inst other test} {
  set master [$inst getMaster]
  if {![mde_same_footprint $master $other]} {
    error "ECO swap of [$inst getName] from [$master getName] to [$other getName] would change its outline or pins"
  }
  if {![$inst swapMaster $other]} {
    error "ECO swap of [$inst getName] from [$master getName] to [$other getName] failed"
  }
  if {[uplevel #0 $test]} {
    lappend ::swaps [list [$inst getName] [$master getName] [$other getName]]
    return 1
  }
  $inst swapMaster $master
  return 0
}

# Report the slew misses, with the margin (percent) taken off each limit
proc mde_slew_misses {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1000000
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
      if {$slew > $limit * (1.0 - $margin / 100.0)} {
        lappend misses [list $pin $limit $slew]
      }
    }
  }
  return $misses
}
