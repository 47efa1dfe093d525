# Flow checks shared by the hooks

# Re-read the constraints and fail on any warning, such as a name that matches nothing
proc mde_check_sdc {} {
  utl::redirectStringBegin
  set failed [catch { source $::env(MDE_SDC) } message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    utl::error FLW 901 "Constraints failed to read: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $output]
  if {[llength $warnings]} {
    utl::error FLW 902 "Constraints gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  puts "Constraints read cleanly from $::env(MDE_SDC)"
}

# Fail on endpoints and registers that the constraints leave out
proc mde_check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [string trim [utl::redirectStringEnd]]
  if {$output ne ""} {
    puts $output
    utl::error FLW 903 "check_setup found unconstrained or unclocked logic"
  }
  puts "check_setup is clean"
}

# Fail on a macro outside the core, off the manufacturing grid or overlapping another
proc mde_check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      utl::error FLW 904 "Macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 905 "Macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 906 "Macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 907 "Macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "[expr {[llength $boxes] / 2}] macros are legal"
}

# Fail on a supply pin that is not on its net
# Give grid "floorplanning" before the cells are legal, or "none" where there is no grid.
proc mde_check_supplies {{grid full}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 908 "$open supply pins are not connected"
  }
  puts "Every supply pin is on its net"
  foreach net_name {VDD VSS} {
    switch $grid {
      full          { check_power_grid -net $net_name }
      floorplanning { check_power_grid -net $net_name -floorplanning }
      none          {}
      default       { utl::error FLW 909 "Unknown grid check $grid" }
    }
  }
  if {$grid ne "none"} {
    puts "The grid is whole"
  }
}
