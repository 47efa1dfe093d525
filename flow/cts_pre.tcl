# Before the clock tree

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers. The pins are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::mde_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend ::mde_sram_clocks $inst
  $clock_pin disconnect
  puts "SRAM clock pin of [$inst getName] taken off the tree"
}

# Gather the outlying registers of a clock domain
# The placer leaves a reset synchronizer beside its reset port, however far its domain's other registers are: in run
# r13 u_ring_reset's two registers stood at the west edge, 280 um from the 264 ring_clk registers of u_ring, and the
# tree reached them through a leaf near u_ring and two repair buffers on the long wire, which gave their clock pins
# 212 ps of slew at the typical corner against a limit of 60. Registers of a listed domain that lie farther than the
# limit from the median of its registers move to that median before the tree is built. Their reset port's path is
# bounded by set_max_delay to a whole ring_clk period, which the longer wire leaves far inside.
proc mde_clock_sinks {net depth} {
  set found {}
  if {$depth > 40} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV)} $name]} {
      set output [$inst findITerm Y]
    } elseif {[$master isSequential]} {
      lappend found $inst
      continue
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[mde_clock_sinks [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gathered 0
foreach port $::env(MDE_GATHER_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 930 "Clock port $port has no net"
  }
  set sinks [mde_clock_sinks [$bterm getNet] 0]
  if {![llength $sinks]} {
    utl::error FLW 931 "Clock port $port reaches no register"
  }
  set xs [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 1}]]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set median_y [lindex $ys [expr {[llength $ys] / 2}]]
  set limit [expr {$::env(MDE_GATHER_DISTANCE) * $dbu}]
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$distance <= $limit} continue
    $inst setLocation $median_x $median_y
    puts [format "Clock %s: %s moved %.1f um to the median of its %d registers" $port [$inst getName] \
      [expr {double($distance) / $dbu}] [llength $sinks]]
    incr gathered

    # Move the register's own tie cells with it
    # The flow gives each tied pin a tie cell beside it. In run r19 the ties of u_ring_reset's set pins stayed at the
    # west edge and drove 280 um of wire, 472 ps of slew at the slow corner against a limit of 320.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set loads 0
      set tie ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tie [$other getInst]
        } elseif {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$tie ne "" && $loads == 1} {
        $tie setLocation $median_x $median_y
        puts "Clock $port: tie cell [$tie getName] moved with [$inst getName]"
      }
    }
  }
}
if {$gathered} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement
}
puts "Clock domains: $gathered outlying registers gathered"
