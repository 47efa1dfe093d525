# Path stages on wire estimates against extraction

foreach name {COMPARE_ODB COMPARE_SDC COMPARE_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name is not set or does not exist"
  }
}
set corner [expr {[info exists ::env(COMPARE_CORNER)] ? $::env(COMPARE_CORNER) : "slow"}]
set rc_files [expr {[info exists ::env(COMPARE_RC)] ? $::env(COMPARE_RC) : "flow/rc.tcl"}]
set path_count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 3000}]
set out_dir [expr {[info exists ::env(COMPARE_OUT)] ? $::env(COMPARE_OUT) : "."}]
set estimate [expr {[info exists ::env(COMPARE_ESTIMATE)] ? $::env(COMPARE_ESTIMATE) : "placement"}]
if {$estimate ni {placement global_routing}} {
  error "estimate $estimate is neither placement nor global_routing"
}
foreach rc_file $rc_files {
  if {![file isfile $rc_file]} {
    error "no wire estimate file $rc_file"
  }
}
if {[llength [lsort -unique $rc_files]] != [llength $rc_files]} {
  error "an estimate file is listed twice in $rc_files"
}

# Keep a set_wire_rc -layer setting last
# An estimate taken after set_wire_rc -layer in the same session read the sinks 5.6 ps later than in a session of its
# own (run r22), while one taken before it or in a session of its own repeats exactly.
foreach rc_file [lrange $rc_files 0 end-1] {
  set channel [open $rc_file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*set_wire_rc\s.*-layer} $text]} {
    error "$rc_file sets wire RC by layer, so it must come last in the list"
  }
}
switch $corner {
  slow {set lib_corner SS; set min_max max}
  fast {set lib_corner FF; set min_max min}
  default {error "corner $corner is neither slow nor fast"}
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# Read the database at one corner
read_db $::env(COMPARE_ODB)
set block [ord::get_db_block]
foreach vt {RVT LVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${lib_corner}_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : ""}}]] {
  if {$master ne ""} {
    read_liberty $lib_dir/$master.lib
  }
}
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# Route globally, or read the guides of an earlier global route
# Guides written before the flow's repair at global routing lack the nets that the repair changed.
if {$estimate eq "global_routing" && [info exists ::env(COMPARE_GUIDES)]} {
  if {![file isfile $::env(COMPARE_GUIDES)]} {
    error "no route guides $::env(COMPARE_GUIDES)"
  }
  read_guides $::env(COMPARE_GUIDES)
} elseif {$estimate eq "global_routing"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7 -signal M2-M7
  global_route -congestion_iterations 30 -allow_congestion
}
puts "rc_compare: $corner corner, $estimate estimate, [llength $rc_files] wire settings, $path_count paths"

# Arrival at a pin
# Clock pins take the rising edge, data pins the later edge for setup and the earlier for hold.
proc pin_arrival {pin min_max clock} {
  set rise [get_property $pin arrival_${min_max}_rise]
  set fall [get_property $pin arrival_${min_max}_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  if {$clock} {
    return $rise
  }
  return [expr {$min_max eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# Record the arrival and the slew at every pin of every path
proc record_arrivals {paths clock_ends min_max} {
  set result {}
  foreach path_pins $paths clock_end $clock_ends {
    set values {}
    for {set i 0} {$i < [llength $path_pins]} {incr i} {
      set pin [lindex $path_pins $i]
      lappend values [list [pin_arrival $pin $min_max [expr {$i <= $clock_end}]] [get_property $pin slew_max]]
    }
    lappend result $values
  }
  return $result
}

# Pick the worst paths on the first estimate
source [lindex $rc_files 0]
estimate_parasitics -$estimate
sta::find_timing -full_update
set ends [find_timing_paths -path_delay $min_max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths {}
set end_pins {}
set clock_ends {}
foreach end $ends {
  set path_pins [lreverse [[$end path] pins]]
  set clock_end -1
  for {set i 0} {$i < [llength $path_pins]} {incr i} {
    if {[get_property [lindex $path_pins $i] is_register_clock]} {
      set clock_end $i
      break
    }
  }
  lappend paths $path_pins
  lappend clock_ends $clock_end
  lappend end_pins [$end pin]
}
if {[llength $paths] == 0} {
  error "no $min_max paths to compare"
}
puts "rc_compare: [llength $paths] paths"

# Write each net's Steiner length
# A unit capacitance per um makes each net's estimated wire capacitance (fF) its length (um).
if {[info exists ::env(COMPARE_NETS)]} {
  set_wire_rc -signal -resistance 1e-6 -capacitance 1.0
  set_wire_rc -clock -resistance 1e-6 -capacitance 1.0
  estimate_parasitics -placement
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set channel [open $::env(COMPARE_NETS) w]
  set scene [sta::cmd_scene]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    puts $channel [format "%s %s %.4f" $name $kind [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
  close $channel
  puts "rc_compare: Steiner lengths written to $::env(COMPARE_NETS)"
}

# Take the arrivals on every estimate, then on the extraction
set arrivals {}
set slacks {}
foreach rc_file $rc_files {
  source $rc_file
  estimate_parasitics -$estimate
  sta::find_timing -full_update
  dict set arrivals $rc_file [record_arrivals $paths $clock_ends $min_max]
  dict set slacks $rc_file [lmap pin $end_pins {get_property $pin slack_$min_max}]
  puts "rc_compare: arrivals taken on $rc_file"
}
read_spef $::env(COMPARE_SPEF)
sta::find_timing -full_update
set extracted [record_arrivals $paths $clock_ends $min_max]
set extracted_slack [lmap pin $end_pins {get_property $pin slack_$min_max}]

# Write stages and slacks
# A stage runs from one cell input to the next, so its delay is a cell arc and the net after it. Stages up to the
# launching register's clock pin belong to the clock.
foreach rc_file $rc_files {
  set tag [file rootname [file tail $rc_file]]
  set channel [open $out_dir/stages_${corner}_$tag.txt w]
  set index 0
  foreach path_pins $paths clock_end $clock_ends estimate [dict get $arrivals $rc_file] extraction $extracted \
    slack [dict get $slacks $rc_file] extracted_end $extracted_slack {
    puts $channel [format "path %d slack %.2f %.2f" $index $slack $extracted_end]
    incr index
    set last [expr {[llength $path_pins] - 1}]
    set kind [expr {$clock_end >= 0 ? "clock" : "data"}]
    set from ""
    for {set i 0} {$i <= $last} {incr i} {
      set pin [lindex $path_pins $i]
      if {$i > 0 && $i < $last && [get_property $pin direction] ne "input"} continue
      if {$from ne ""} {
        lassign [lindex $estimate $from] estimate_from
        lassign [lindex $estimate $i] estimate_to estimate_slew
        lassign [lindex $extraction $from] extracted_from
        lassign [lindex $extraction $i] extracted_to extracted_slew
        if {"" ni [list $estimate_from $estimate_to $extracted_from $extracted_to $estimate_slew $extracted_slew]} {
          puts $channel [format "%s %s %s %.2f %.2f %.2f %.2f" $kind [get_full_name [lindex $path_pins $from]] \
            [get_full_name $pin] [expr {$estimate_to - $estimate_from}] [expr {$extracted_to - $extracted_from}] \
            $estimate_slew $extracted_slew]
        }
      }
      if {$i == $clock_end} {
        set kind data
      }
      set from $i
    }
  }
  close $channel
  puts "rc_compare: stages written to $out_dir/stages_${corner}_$tag.txt"
}

# Write the routed wires for the layer fit
if {[info exists ::env(COMPARE_DEF)]} {
  write_def $::env(COMPARE_DEF)
  puts "rc_compare: routes written to $::env(COMPARE_DEF)"
}
