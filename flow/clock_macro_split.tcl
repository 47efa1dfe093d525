# Clock nets split at macros

# The tree builder clusters sinks by distance alone, so a leaf can hold registers on both sides of an SRAM. The
# router then takes the net round the SRAM's end: in run r19 a leaf net east of u_rowabove reached registers west of
# it over 93.6 um of wire against 29.9 um estimated (run r22), and a balancing buffer on such a net gave 11 u_recon
# clock pins 79.2 ps of slew at the typical corner, against a limit of 60, at the sign-off of run r23. Loads on the
# far side of a macro from their driver, within the macro's height, move to a copy of the driver at their centre,
# fed from the driver's own inputs, so the copy keeps the tree's depth. Only nets whose loads on both sides are
# registers are split, ahead of the sink balancing, so that the balancing sees the copies. Splitting the trunk as well,
# and again after the balancing, left sinks behind the copies 117 ps apart on the tree stage of r24's placement.

source $::env(MDE_ROOT)/flow/clock_split.tcl

proc mde_split_macro_sides {prefix} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Plan every split before editing, one far side a net
  set plan {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    set driver_x [lindex [$inst getLocation] 0]
    foreach macro $macros {
      set box [$macro getBBox]
      set west {}
      set east {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        if {$x < [$box xMin]} {
          lappend west $iterm
        } elseif {$x > [$box xMax]} {
          lappend east $iterm
        }
      }
      if {![llength $west] || ![llength $east]} continue
      set registers 1
      foreach iterm [concat $west $east] {
        if {![[[$iterm getInst] getMaster] isSequential]} {
          set registers 0
        }
      }
      if {!$registers} continue
      if {$driver_x < [$box xMin]} {
        set far $east
      } elseif {$driver_x > [$box xMax]} {
        set far $west
      } else {
        set far [expr {[llength $west] < [llength $east] ? $west : $east}]
      }
      lappend plan [list $inst $net $far [llength $loads] [$macro getName]]
      break
    }
  }

  # Copy each driver for its far loads
  set count 0
  foreach entry $plan {
    lassign $entry inst net far total macro
    set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}_$count"]
    set copy_net [odb::dbNet_create $block "${prefix}_net_$count"]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[mde_centre $far]
    $copy setPlacementStatus PLACED
    puts [format "Clock macro split: %s drove %d of its %d loads across %s, now on %s_%d" \
      [$inst getName] [llength $far] $total $macro $prefix $count]
    incr count
  }
  puts "Clock macro split: $count clock nets split"
  return $count
}
