# Scan chain procedures

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc mde_clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a flop samples a register of another clock, as a synchronizer's first stage does
proc mde_crossing_receiver {flop clock_of} {
  set own [dict get $clock_of [$flop getName]]
  set frontier [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_of [$inst getName]]} {
          if {[dict get $clock_of [$inst getName]] ne $own} {
            return 1
          }
          continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Order flops along serpentine passes that start and end at the west edge
proc mde_serpentine {flops passes} {
  set by_height [lsort -integer -index 2 $flops]
  set count [llength $by_height]
  set ordered {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set slice [lrange $by_height [expr {$pass * $count / $passes}] [expr {($pass + 1) * $count / $passes - 1}]]
    if {$pass % 2} {
      lappend ordered {*}[lsort -integer -decreasing -index 1 $slice]
    } else {
      lappend ordered {*}[lsort -integer -increasing -index 1 $slice]
    }
  }
  return $ordered
}

# Keep a synchronizer's first stage off the end of a chain
# The crossing check of the sign-off fails a chain whose last flop samples another clock, so the last flop that
# samples its own clock moves to the end.
proc mde_chain_end {order index clock_of} {
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![mde_crossing_receiver [lindex $order $position] $clock_of]} break
  }
  if {$position < 0} {
    utl::error FLW 921 "Chain $index has no flop that may end it"
  }
  if {$position == $last} {
    return $order
  }
  set keeper [lindex $order $position]
  puts "Scan chain $index ends on [$keeper getName] instead of a synchronizer's first stage"
  return [linsert [lreplace $order $position $position] end $keeper]
}
