# Layout figures

set start_utilization 54.0
set utilization_tolerance 1.0
set skew_limit 80.0
set slvt_limit 35.0
set clock_name core_clk
# A tree built by the flow drives a few tens of loads from each net, while a
# placed design without one drives thousands from the port or a clock gate.
set tree_fanout_limit 100

set misses {}
set pending [expr {[info exists ::env(LAYOUT_PENDING)] ? $::env(LAYOUT_PENDING) : "build/checks/layout_figures.pending"}]
file mkdir [file dirname $pending]
set channel [open $pending w]
puts $channel "layout_figures  did not finish"
close $channel

proc record {verdict message} {
  global misses
  puts [format "%-5s layout_figures  %s" $verdict $message]
  if {$verdict eq "FAIL"} {
    lappend misses $message
  }
}

proc finish {} {
  global misses pending
  set channel [open $pending w]
  foreach message $misses {
    puts $channel "layout_figures  $message"
  }
  close $channel
  if {[llength $misses]} {
    puts "layout_figures: FAIL, [llength $misses] misses"
    exit 1
  }
  puts "layout_figures: PASS"
  exit 0
}

# Late rising arrival of the clock at each sink in one scene, in ps
proc sink_arrivals {sinks scene clock_name} {
  set arrivals {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
          && $path_scene eq $scene && $path_clock eq $clock_name} {
        dict set arrivals [get_full_name $pin] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $arrivals
}

# Buffers between the clock port and a clock pin, or an error where the path leaves the tree
proc buffers_above {iterm fanout_name} {
  upvar $fanout_name fanout
  set count 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set loads [llength [$net getITerms]]
    if {![dict exists $fanout [$net getName]]} {
      dict set fanout [$net getName] $loads
    }
    if {[llength [$net getBTerms]]} {
      return $count
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr count
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      error "the clock reaches [$inst getName] through $master, which is neither a buffer nor a clock gate"
    }
  }
  error "the clock path above [[$iterm getInst] getName] is deeper than 100 cells"
}

if {[catch {
  # Check the inputs
  set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "tree"}]
  if {$stage ni {floorplan tree}} {
    error "LAYOUT_STAGE is $stage, must be floorplan or tree"
  }
  foreach name {LAYOUT_ODB LAYOUT_SDC} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
    if {![file isfile $::env($name)]} {
      error "$::env($name) does not exist"
    }
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

  # Read the database
  puts "layout_figures: reading $::env(LAYOUT_ODB)"
  read_db $::env(LAYOUT_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Count cells and area
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set unplaced 0
  set flavours {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
      continue
    }
    if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict set flavours $flavour 1
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$cells == 0 || $core_area <= 0} {
    error "the database has no standard cells or no core"
  }
  puts [format "layout_figures: %d standard cells (%.0f um2), %d macros (%.0f um2), core %.0f um2" \
    $cells $cell_area [llength $macros] $macro_area $core_area]

  # Utilization
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figure [format "utilization %.1f%% (standard cells and macros over the core, taps and fill left out)" $utilization]
  if {$stage eq "floorplan"} {
    if {abs($utilization - $start_utilization) <= $utilization_tolerance} {
      record PASS "floorplan $figure (limit $start_utilization% within $utilization_tolerance point)"
    } else {
      record FAIL "floorplan $figure (limit $start_utilization% within $utilization_tolerance point)"
    }
  } else {
    record INFO "placed $figure"
  }

  # SLVT share
  set share [expr {100.0 * $slvt / $cells}]
  set figure [format "SLVT share %.1f%% (%d of %d standard cells, taps and fill left out)" $share $slvt $cells]
  if {$stage eq "floorplan"} {
    record INFO "synthesized $figure"
  } elseif {$share <= $slvt_limit} {
    record PASS "$figure (limit $slvt_limit%)"
  } else {
    record FAIL "$figure (limit $slvt_limit%)"
  }
  if {$stage eq "floorplan"} {
    finish
  }
  if {$unplaced} {
    error "$unplaced standard cells are not placed, so the database has no clock tree to measure"
  }

  # Load both corners
  define_corners slow fast
  foreach corner {slow fast} {
    set code [expr {$corner eq "slow" ? "SS" : "FF"}]
    foreach flavour [dict keys $flavours] {
      set vt [dict get {R RVT L LVT SL SLVT} $flavour]
      # Take the earliest release of each group, as the platform's lists do: the kit ships RVT's SIMPLE
      # group at FF twice (211120 and 250407).
      set files {}
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set releases [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]]
        if {![llength $releases]} {
          error "no $group $vt $code Liberty file in $lib_dir"
        }
        lappend files [lindex $releases 0]
      }
      foreach file $files {
        read_liberty -corner $corner $file
      }
    }
    foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
      if {![file isfile $lib_dir/$master.lib]} {
        error "no Liberty view of $master in $lib_dir"
      }
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
  puts "layout_figures: reading $::env(LAYOUT_SDC)"
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]

  # Parasitics from each corner's SPEF, or else estimated from placement
  set spefs 0
  foreach corner {slow fast} {
    set name LAYOUT_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      if {![file isfile $::env($name)]} {
        error "$::env($name) does not exist"
      }
      puts "layout_figures: reading $::env($name) for the $corner corner"
      read_spef -corner $corner $::env($name)
      incr spefs
    }
  }
  if {$spefs == 0} {
    source [expr {[info exists ::env(LAYOUT_RC)] ? $::env(LAYOUT_RC) : "flow/rc.tcl"}]
    estimate_parasitics -placement
    record INFO "parasitics estimated from placement, since no SPEF was given"
  } elseif {$spefs == 1} {
    error "a SPEF was given for one corner only"
  }

  # Find the sinks of the clock
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    error "the SDC defines no clock $clock_name"
  }
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sinks $pin
  }

  # Refuse a database without a clock tree
  set fanout {}
  set bare {}
  set depths {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set count [buffers_above $iterm fanout]
    lappend depths $count
    if {$count == 0} {
      lappend bare [get_full_name $pin]
    }
  }
  set widest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
  if {[llength $bare] || $widest > $tree_fanout_limit} {
    error "no clock tree, [llength $bare] of [llength $sinks] clock sinks have no buffer above them\
      (first [lindex $bare 0]), and the widest clock net drives $widest loads (a tree drives at most $tree_fanout_limit)"
  }
  puts [format "layout_figures: clock tree of %d sinks, %d to %d buffers deep, widest net %d loads" \
    [llength $sinks] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $widest]

  # Skew and insertion delay at each corner
  # Each sink counts with its late rising arrival, so the derates scale every
  # sink alike and the spread is that of the tree alone.
  sta::find_timing -full_update
  foreach corner {slow fast} {
    set arrivals [sink_arrivals $sinks $corner $clock_name]
    if {[dict size $arrivals] == 0} {
      error "$clock_name reaches no clock sink at the $corner corner"
    }
    set values [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    set sram_count 0
    foreach inst $macros {
      set found 0
      dict for {name arrival} $arrivals {
        if {[string first "[$inst getName]/" $name] == 0} {
          set found 1
        }
      }
      if {$found} {
        incr sram_count
      } else {
        error "the clock pin of [$inst getName] has no $clock_name arrival at the $corner corner"
      }
    }
    set first [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
    set last [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
    set figure [format "%s skew %.1f ps at the %s corner over %d registers and %d SRAMs, earliest %s, latest %s" \
      $clock_name [expr {$latest - $earliest}] $corner [expr {[dict size $arrivals] - $sram_count}] $sram_count \
      $first $last]
    if {$corner ne "slow"} {
      record INFO $figure
    } elseif {$latest - $earliest <= $skew_limit} {
      record PASS "$figure (limit $skew_limit ps)"
    } else {
      record FAIL "$figure (limit $skew_limit ps)"
    }
    record INFO [format "%s insertion delay at the %s corner, mean %.1f ps, max %.1f ps, min %.1f ps" \
      $clock_name $corner $mean $latest $earliest]
  }
} error]} {
  record FAIL "not measured, $error"
}

finish
