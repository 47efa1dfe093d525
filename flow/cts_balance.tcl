# Clock sink balancing, run by cts_post.tcl once the tree is built and the SRAM clock pins hang on it, and by the ECO
#
# The tree builder clocks the registers behind the clock gates up to 200 ps after the ungated leaves and the SRAM
# pins (run r08). Register and SRAM clock pins that arrive more than the window before the latest sink get clock
# buffers in front of them, one a round, until each lacks less than half a step. Buffers go in front of the sink
# pins alone: a clock gate on the same leaf keeps its arrival, since delaying it would delay the late branch below
# it. A round gives each leaf net one buffer for all its pins that still lack delay, so a leaf's chain nests, with
# the pins that need most hanging furthest down. Arrivals are read again after every round.

set ::mde_balance_count 0
set ::mde_balance_prefix clock_balance

# Follow a clock net back to its port through buffers, inverters and clock gates
proc mde_leaf_port {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock sinks of core_clk, grouped by the leaf net that drives them: a dict from net name to pairs of database and
# timing pins
proc mde_core_sinks {} {
  set block [ord::get_db_block]
  set port_of {}
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $port_of $name]} {
      dict set port_of $name [mde_leaf_port $net]
    }
    if {[dict get $port_of $name] ne "core_clk"} continue
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$clock_pin getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "Clock balancing: no timing pin for [$inst getName]"
    }
    dict lappend sinks $name [list $clock_pin $pin]
  }
  return $sinks
}

# Latest and earliest core_clk sink arrivals at the slow corner (ps)
proc mde_sink_spread {sinks} {
  set latest -1e9
  set earliest 1e9
  dict for {name pins} $sinks {
    foreach pair $pins {
      set arrival [get_property [lindex $pair 1] arrival_max_rise]
      if {$arrival eq ""} continue
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  return [list $earliest $latest]
}

proc mde_balance_round {sinks target window step master} {
  set block [ord::get_db_block]
  # Read every arrival before the first insertion, so that timing is updated once a round
  set plan {}
  dict for {name pins} $sinks {
    set loads {}
    foreach pair $pins {
      set arrival [get_property [lindex $pair 1] arrival_max_rise]
      if {$arrival eq ""} continue
      if {$target - $window - $arrival > $step / 2.0} {
        lappend loads [lindex $pair 0]
      }
    }
    if {[llength $loads] > 0} {
      dict set plan $name $loads
    }
  }
  # Edit the database directly: the resizer's insert_buffer updates timing after every buffer, which took minutes
  # for a few dozen of them at this size. The buffers are legalized with the repair buffers after timing repair.
  set inserted 0
  set ::mde_balance_round_buffers {}
  dict for {name loads} $plan {
    set sum_x 0
    set sum_y 0
    # A macro's clock pin counts where it is, not at the macro's origin: in run r16's first tree the buffer in front
    # of u_nbr's clock pin stood at the macro's lower edge, 41 um from the pin, which then saw 93 ps of slew.
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    set id $::mde_balance_count
    incr ::mde_balance_count
    set buffer [odb::dbInst_create $block $master "${::mde_balance_prefix}_$id"]
    set buffer_net [odb::dbNet_create $block "${::mde_balance_prefix}_net_$id"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    # The buffer stands at the centre of the pins it serves
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend ::mde_balance_round_buffers [list $buffer $buffer_net $name $loads]
    incr inserted
  }
  return $inserted
}

# Take out this round's buffers whose pins now arrive after the limit (ps)
proc mde_balance_undo {limit} {
  set block [ord::get_db_block]
  set removed 0
  set kept {}
  foreach entry $::mde_balance_round_buffers {
    lassign $entry buffer buffer_net name loads
    set late 0
    foreach iterm $loads {
      set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $limit} {
        set late 1
      }
    }
    if {!$late} {
      lappend kept $entry
      continue
    }
    set net [$block findNet $name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr removed
  }
  set ::mde_balance_round_buffers $kept
  return $removed
}

# Balance the core_clk sinks. Refresh is the command that brings the parasitics up to date after an edit, empty
# where the timer's own update serves (routed parasitics, with the new short nets left unannotated).
proc mde_balance_clock {balance_window balance_step rounds buffer prefix refresh} {
  set balance_master [[ord::get_db] findMaster $buffer]
  set ::mde_balance_prefix $prefix
  set ::mde_balance_count 0
  set sinks [mde_core_sinks]
  if {![dict size $sinks]} {
    puts "Clock balancing: no core_clk sinks"
    return 0
  }
  lassign [mde_sink_spread $sinks] earliest latest
  puts "Clock balancing: [dict size $sinks] core_clk leaf nets, sinks from [format %.1f $earliest] to [format %.1f $latest] ps"
  # One buffer a round in front of the pins that still lack more than half a step, so that no pin overshoots by
  # more than half a buffer's delay
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted [mde_balance_round $sinks $latest $balance_window $balance_step $balance_master]
    if {$inserted == 0} break
    eval $refresh
    set sinks [mde_core_sinks]
    lassign [mde_sink_spread $sinks] earliest new_latest
    puts "Clock balancing round $round: $inserted buffers, sinks from [format %.1f $earliest] to [format %.1f $new_latest] ps"

    # Undo a round that overshoots the latest sink by more than half a step, and stop there
    # In r11 one BUFx4 in front of a large group of pins took the latest sink from 483.7 to 510.4 ps.
    if {$new_latest > $latest + $balance_step / 2.0} {
      set removed [mde_balance_undo [expr {$latest + $balance_step / 2.0}]]
      eval $refresh
      set sinks [mde_core_sinks]
      lassign [mde_sink_spread $sinks] earliest new_latest
      # A buffer can also delay the other pins of its leaf net, so take out the whole round if that was not enough
      if {$new_latest > $latest + $balance_step / 2.0} {
        incr removed [mde_balance_undo -1e9]
        eval $refresh
        set sinks [mde_core_sinks]
        lassign [mde_sink_spread $sinks] earliest new_latest
      }
      puts "Clock balancing round $round: $removed buffers taken out again, sinks from [format %.1f $earliest] to [format %.1f $new_latest] ps"
      break
    }
  }
  return $::mde_balance_count
}
