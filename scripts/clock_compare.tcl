# Clock latency on placement estimates against extraction

set clock_name [expr {[info exists ::env(COMPARE_CLOCK)] ? $::env(COMPARE_CLOCK) : "core_clk"}]
foreach name {COMPARE_ODB COMPARE_SDC COMPARE_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name is not set or does not exist"
  }
}

# Estimate files
# COMPARE_RC lists one or more estimate files. The first is reported in full, the others by their stage changes.
set rc_files [expr {[info exists ::env(COMPARE_RC)] ? $::env(COMPARE_RC) : "flow/rc.tcl"}]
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

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the database and the slow corner
read_db $::env(COMPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach vt {RVT LVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*] {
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
if {[get_clocks -quiet $clock_name] eq ""} {
  error "the constraints define no clock $clock_name"
}
set_propagated_clock [all_clocks]

# Walk the tree from the clock port
# Each entry is an input pin of a tree cell or a sink, with its level and the tree cell that drives its net.
set port_name [expr {[info exists ::env(COMPARE_PORT)] ? $::env(COMPARE_PORT) : $clock_name}]
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  error "no port $port_name"
}
set tree {}
set queue [list [list [$port getNet] 0 $clock_name]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level driver
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      dict set tree $name [list tree $level $driver $master]
      if {[$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$level + 1}] [$inst getName]]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      dict set tree $name [list sink $level $driver $master]
    }
  }
}
puts "clock_compare: [dict size $tree] tree pins"

# Late rising arrival at every tree pin
proc arrivals {tree clock_name} {
  set result {}
  foreach name [dict keys $tree] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name in the timer"
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*$clock_name ^*clock prop*" [$path tag]]} {
        dict set result $name [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $result
}

# Compare each estimate with the extraction
set estimates {}
foreach rc_file $rc_files {
  source $rc_file
  estimate_parasitics -placement
  sta::find_timing -full_update
  dict set estimates $rc_file [arrivals $tree $clock_name]
}
read_spef $::env(COMPARE_SPEF)
sta::find_timing -full_update
set extracted [arrivals $tree $clock_name]
if {[dict size $extracted] == 0} {
  error "$clock_name reaches no tree pin"
}

# Stage deltas
# A pin's stage delta is its change in arrival less that of the input of the cell that drives it.
proc stage_changes {tree estimate extracted} {
  set deltas {}
  dict for {name info} $tree {
    if {![dict exists $estimate $name] || ![dict exists $extracted $name]} continue
    dict set deltas $name [expr {[dict get $extracted $name] - [dict get $estimate $name]}]
  }
  set sinks {}
  set stage_sum {}
  set master_sum {}
  dict for {name info} $tree {
    lassign $info kind level driver master
    if {![dict exists $deltas $name]} continue
    set upstream 0.0
    set driver_master port
    foreach candidate [list "$driver/A" "$driver/CLK"] {
      if {[dict exists $deltas $candidate]} {
        set upstream [dict get $deltas $candidate]
        set driver_master [lindex [dict get $tree $candidate] 3]
      }
    }
    set stage [expr {[dict get $deltas $name] - $upstream}]
    dict lappend stage_sum $level $stage
    dict lappend master_sum "$driver_master to $kind" $stage
    if {$kind eq "sink"} {
      lappend sinks [list $name [dict get $estimate $name] [dict get $extracted $name] $stage $level]
    }
  }
  return [list $deltas $sinks $stage_sum $master_sum]
}

proc mean_deviation {values} {
  set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $mean [expr {sqrt($square / [llength $values])}]]
}

# Summarize every estimate
foreach rc_file $rc_files {
  set estimate [dict get $estimates $rc_file]
  if {[dict size $estimate] == 0} {
    error "$clock_name reaches no tree pin on $rc_file"
  }
  lassign [stage_changes $tree $estimate $extracted] deltas sinks stage_sum master_sum
  puts "clock_compare: estimate $rc_file"
  set est [lmap s $sinks {lindex $s 1}]
  set ext [lmap s $sinks {lindex $s 2}]
  lassign [mean_deviation [lmap s $sinks {expr {[lindex $s 1] - [lindex $s 2]}}]] mean deviation
  puts [format "clock_compare: %d sinks, estimate %.1f to %.1f ps, extracted %.1f to %.1f ps" [llength $sinks] \
    [tcl::mathfunc::min {*}$est] [tcl::mathfunc::max {*}$est] [tcl::mathfunc::min {*}$ext] [tcl::mathfunc::max {*}$ext]]
  puts [format "clock_compare: sinks' estimate less extraction, mean %+.1f ps, standard deviation %.1f ps" $mean $deviation]
  foreach key [lsort [dict keys $master_sum]] {
    lassign [mean_deviation [dict get $master_sum $key]] mean deviation
    set values [dict get $master_sum $key]
    puts [format "clock_compare: stages from %-32s %6d pins, change mean %+6.1f ps, deviation %5.1f ps, from %+6.1f to %+6.1f ps" \
      $key [llength $values] $mean $deviation [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Report the first estimate in full
set estimate [dict get $estimates [lindex $rc_files 0]]
lassign [stage_changes $tree $estimate $extracted] deltas sinks stage_sum master_sum
# Report
foreach level [lsort -integer [dict keys $stage_sum]] {
  set values [dict get $stage_sum $level]
  lassign [mean_deviation $values] mean deviation
  puts [format "clock_compare: level %2d, %6d pins, stage change mean %+6.1f ps, from %+6.1f to %+6.1f ps" $level \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[info exists ::env(COMPARE_DUMP)]} {
  set channel [open $::env(COMPARE_DUMP) w]
  foreach s $sinks {
    lassign $s name e x stage level
    set chain {}
    set pin $name
    for {set i 0} {$i < 30 && [dict exists $tree $pin]} {incr i} {
      set driver [lindex [dict get $tree $pin] 2]
      lappend chain $driver
      set next ""
      foreach candidate [list "$driver/A" "$driver/CLK"] {
        if {[dict exists $tree $candidate]} {
          set next $candidate
        }
      }
      if {$next eq ""} break
      set pin $next
    }
    puts $channel [format "%s %.1f %.1f %.1f %d %s" $name $e $x $stage $level [join $chain ,]]
  }
  close $channel
  puts "clock_compare: sinks written to $::env(COMPARE_DUMP)"
}
foreach order {increasing decreasing} {
  puts "clock_compare: sinks by extracted arrival, $order"
  foreach s [lrange [lsort -real -$order -index 2 $sinks] 0 9] {
    lassign $s name e x stage level
    puts [format "  %-60s estimate %6.1f extracted %6.1f leaf stage %+6.1f level %d" $name $e $x $stage $level]
    set path {}
    set pin $name
    for {set i 0} {$i < 30} {incr i} {
      if {![dict exists $tree $pin]} break
      set driver [lindex [dict get $tree $pin] 2]
      set next ""
      foreach candidate [list "$driver/A" "$driver/CLK"] {
        if {[dict exists $tree $candidate]} {
          set next $candidate
        }
      }
      if {$next eq ""} break
      lappend path [format "%s %s %+.1f" $next [lindex [dict get $tree $next] 3] \
        [expr {[dict get $deltas $next]}]]
      set pin $next
    }
    puts "    above: [join [lrange $path 0 5] {; }]"
  }
}
