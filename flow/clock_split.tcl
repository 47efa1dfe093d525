# Clock net splitting

# A few tree nets reach their far loads over long, detoured wires: in run r09 a BUFx8 at x = 71 um drove seven leaf
# buffers at x = 93 to 102 um over 160 um of routed wire, and its 168 registers were clocked 80 to 120 ps after the
# median. Where a load's wire delay exceeds the limit, the loads are split in two groups by place, and the far group
# gets a copy of the driver at its centre, fed from the driver's own input. The copy keeps the tree's depth.

proc mde_arrival {name} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc mde_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc mde_distance {iterm point} {
  lassign [[$iterm getInst] getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Split the loads in two groups by place, seeded with the nearest and the farthest load
proc mde_two_groups {loads origin} {
  set sorted [lsort -command [list apply {{origin a b} {
    expr {[mde_distance $a $origin] - [mde_distance $b $origin]}
  }} $origin] $loads]
  set near_centre [mde_centre [list [lindex $sorted 0]]]
  set far_centre [mde_centre [list [lindex $sorted end]]]
  for {set pass 0} {$pass < 8} {incr pass} {
    set near {}
    set far {}
    foreach iterm $loads {
      if {[mde_distance $iterm $far_centre] < [mde_distance $iterm $near_centre]} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {![llength $near] || ![llength $far]} break
    set near_centre [mde_centre $near]
    set far_centre [mde_centre $far]
  }
  return [list $near $far]
}

# Earliest arrival (ps) at the register and SRAM clock pins at or below a clock load
proc mde_earliest_below {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $name])} {
    return [mde_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set output [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
  if {$depth > 30 || $output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set earliest ""
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set arrival [mde_earliest_below $load [expr {$depth + 1}]]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Median core_clk sink arrival (ps)
proc mde_median_sink {} {
  set arrivals {}
  dict for {name pins} [mde_core_sinks] {
    foreach pair $pins {
      set arrival [get_property [lindex $pair 1] arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Split every clock net whose slowest load lags its driver by more than the limit (ps, slow corner)
# On core_clk a split only serves late sinks. In r11 it moved a load of u_ctrl's gated clock whose registers were
# already early, and they became the earliest core_clk sinks, so a far group below the median stays where it is.
# The ring clock has no skew target, and its splits are for clock slew.
proc mde_split_clock_nets {limit prefix} {
  set block [ord::get_db_block]
  set median [mde_median_sink]
  set plan {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$input getNet] eq "NULL"} continue
    set start [mde_arrival "[$inst getName]/Y"]
    if {$start eq ""} continue
    set loads {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set arrival [mde_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$arrival ne ""} {
        set worst [expr {max($worst, $arrival - $start)}]
      }
    }
    if {$worst > $limit && [llength $loads] > 1} {
      lappend plan [list $inst $loads $worst]
    }
  }

  # Edit the database once every lag is read, so that timing is not updated between the copies
  set count 0
  foreach entry $plan {
    lassign $entry inst loads worst
    lassign [mde_two_groups $loads [$inst getLocation]] near far
    if {![llength $near] || ![llength $far]} continue
    if {[mde_leaf_port [[$inst findITerm A] getNet]] eq "core_clk"} {
      set earliest ""
      foreach iterm $far {
        set arrival [mde_earliest_below $iterm 0]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
      }
      if {$earliest eq "" || $earliest < $median} {
        puts [format "Clock split: %s lagged %.1f ps, left alone since its far sinks start at %s ps, before the median %.1f ps" \
          [$inst getName] $worst $earliest $median]
        continue
      }
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}_$count"]
    set copy_net [odb::dbNet_create $block "${prefix}_net_$count"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[mde_centre $far]
    $copy setPlacementStatus PLACED
    puts [format "Clock split: %s lagged %.1f ps, %d of its %d loads moved to %s_%d" \
      [$inst getName] $worst [llength $far] [llength $loads] $prefix $count]
    incr count
  }
  puts "Clock split: $count of the clock nets split"
  return $count
}
