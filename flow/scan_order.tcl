# Scan chains in clock leaf order

source $::env(MDE_ROOT)/flow/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan inputs reached from a net through buffers, and the scan output ports
proc mde_scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Follow a chain in the database from its scan input buffer to its scan output port
proc mde_trace_chain {block index} {
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {
    utl::error FLW 941 "Scan order: chain $index has no scan_in_buffer_$index"
  }
  set net [[$buffer findITerm Y] getNet]
  set order {}
  set seen {}
  while {1} {
    set flops {}
    set ports {}
    foreach load [mde_scan_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {![llength $flops] && $ports eq [list "scan_out\[$index\]"]} {
      return $order
    }
    if {[llength $flops] != 1 || [llength $ports]} {
      utl::error FLW 942 "Scan order: chain $index breaks after [llength $order] flops, net [$net getName] reaches [llength $flops] scan inputs and the ports {$ports}"
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      utl::error FLW 942 "Scan order: chain $index returns to [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 942 "Scan order: chain $index ends at [$flop getName], whose QN is open"
    }
  }
}

# Clock gate above a clock net, or none
proc mde_gate_of_net {net} {
  set first [$net getName]
  if {[info exists ::mde_gate_of($first)]} {
    return $::mde_gate_of($first)
  }
  set gate ""
  for {set depth 0} {$depth < 60 && $gate eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set gate none
      }
    }
    if {$gate ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 943 "Scan order: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 943 "Scan order: clock net $first passes [$driver getName] ($master)"
    }
  }
  set ::mde_gate_of($first) $gate
  return $gate
}

# Leaf net of a clock pin above the balancing buffers, and the number of them between
proc mde_leaf_of {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp "^${::mde_balance_prefix}_\[0-9\]+\$" [$driver getName]]} {
      return [list $net $depth]
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

# Hops on one leaf net, hops whose clocks part at a clock gate, and chain length
proc mde_chain_figures {label orders dbu} {
  set hops 0
  set shared 0
  set gated 0
  set length 0
  foreach order $orders {
    set previous ""
    foreach flop $order {
      set net [[$flop findITerm CLK] getNet]
      lassign [$flop getLocation] x y
      if {$previous ne ""} {
        lassign $previous previous_net previous_x previous_y
        incr hops
        if {[$net getName] eq [$previous_net getName]} {
          incr shared
        }
        if {[mde_gate_of_net $net] ne [mde_gate_of_net $previous_net]} {
          incr gated
        }
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous [list $net $x $y]
    }
  }
  puts [format "Scan order %s: %d hops, %d on one leaf net, %d parting at a clock gate, %.1f um from flop to flop" \
    $label $hops $shared $gated [expr {double($length) / $dbu}]]
}

# Read the chains as stitched after placement
set chain_path [file rootname $::env(MDE_SCAN_CHAINS)]_placed.txt
if {![file exists $chain_path]} {
  utl::error FLW 940 "Scan order: chain file $chain_path is missing"
}
set headers {}
set chain_file [open $chain_path]
set line_number 0
while {[gets $chain_file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^chain (\d+) clock (\S+) scan_in (\S+) scan_out (\S+) length (\d+) inversions (\d+)$} $line -> \
    index clock scan_in scan_out length inversions]} {
    lappend headers [dict create index $index clock $clock scan_in $scan_in scan_out $scan_out length $length]
    set members_of([llength $headers]) {}
  } elseif {[llength $headers] && [regexp {^(\d+) (\S+) ([01])$} $line -> position name polarity]} {
    set current [llength $headers]
    if {$position != [llength $members_of($current)] || $polarity != $position % 2} {
      utl::error FLW 944 "Scan order: $chain_path:$line_number gives position $position polarity $polarity out of order"
    }
    lappend members_of($current) $name
  } else {
    utl::error FLW 944 "Scan order: $chain_path:$line_number cannot be read: [string range $line 0 99]"
  }
}
close $chain_file
set chains {}
set current 0
foreach header $headers {
  incr current
  lappend chains [dict replace $header members $members_of($current)]
}
puts "Scan order: [llength $chains] chains read from $chain_path"

# Check the chains against the design
set scan_ins 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_ins
  }
}
if {[llength $chains] != $scan_ins} {
  utl::error FLW 945 "Scan order: $chain_path has [llength $chains] chains for $scan_ins scan inputs"
}
set chain_of {}
set expected 0
foreach chain $chains {
  dict with chain {
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]" || $index != $expected} {
      utl::error FLW 945 "Scan order: chain $index uses the ports $scan_in and $scan_out"
    }
    if {[llength $members] != $length} {
      utl::error FLW 945 "Scan order: chain $index lists [llength $members] flops for a length of $length"
    }
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 946 "Scan order: chain $index names $name, which is not in the design"
      }
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 946 "Scan order: chain $index names $name, which is no scan flop"
      }
      if {[dict exists $chain_of $name]} {
        utl::error FLW 946 "Scan order: $name is on chains [dict get $chain_of $name] and $index"
      }
      set flop_clock [mde_clock_port [[$inst findITerm CLK] getNet]]
      if {$flop_clock ne $clock} {
        utl::error FLW 947 "Scan order: chain $index on $clock holds $name, which is clocked by '$flop_clock'"
      }
      dict set chain_of $name $index
    }
  }
  incr expected
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    utl::error FLW 946 "Scan order: scan flop [$inst getName] is on no chain of $chain_path"
  }
}

# Trace the stitched chains
set old_orders {}
foreach chain $chains {
  set index [dict get $chain index]
  set order [mde_trace_chain $block $index]
  set traced [lsort [lmap flop $order {$flop getName}]]
  if {$traced ne [lsort [dict get $chain members]]} {
    utl::error FLW 948 "Scan order: chain $index in the database holds [llength $order] flops that differ from the chain file"
  }
  lappend old_orders $order
}
mde_chain_figures before $old_orders $dbu

# Clock domain of every register, for the chain end rule
set clock_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock [mde_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ne ""} {
    dict set clock_of [$inst getName] $clock
  }
}

# Order each clock domain by leaf
# The domain's flops are cut into bands from south to north, one a chain, with each leaf kept whole where the
# lengths allow. A band is walked east along its southern leaves and back west along its northern ones, so that
# it starts and ends at the scan ports on the west edge. Within a leaf, the flops behind more balancing buffers
# come first, because their clock passes more cells and a hop to an earlier clock is the safe direction for hold.
set new_orders [lrepeat [llength $chains] {}]
foreach clock [lsort -unique [lmap chain $chains {dict get $chain clock}]] {
  set indices [lmap chain $chains {expr {[dict get $chain clock] eq $clock ? [dict get $chain index] : [continue]}}]

  # Group the flops by leaf
  set leaves {}
  foreach index $indices {
    foreach name [dict get [lindex $chains $index] members] {
      set inst [$block findInst $name]
      lassign [mde_leaf_of [[$inst findITerm CLK] getNet]] leaf depth
      lassign [$inst getLocation] x y
      dict lappend leaves [$leaf getName] [list $inst $x $y $depth]
    }
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  puts "Scan order: [dict size $leaves] leaf nets on $clock"

  # Cut the bands
  set flat {}
  foreach centre [lsort -integer -index 2 $centres] {
    lassign $centre leaf centre_x centre_y
    foreach member [lsort -integer -index 2 [dict get $leaves $leaf]] {
      lappend flat [list {*}$member $leaf $centre_x $centre_y]
    }
  }
  set first 0
  foreach index $indices {
    set length [dict get [lindex $chains $index] length]
    set band [lrange $flat $first [expr {$first + $length - 1}]]
    incr first $length

    # Split the band's leaves into the eastward and westward passes
    set band_leaves {}
    foreach member $band {
      dict lappend band_leaves [lindex $member 4] $member
    }
    set by_height [lsort -integer -index 2 [lmap centre $centres {
      expr {[dict exists $band_leaves [lindex $centre 0]] ? $centre : [continue]}
    }]]
    set east {}
    set west {}
    set count 0
    foreach centre $by_height {
      if {$count < $length / 2} {
        lappend east $centre
      } else {
        lappend west $centre
      }
      incr count [llength [dict get $band_leaves [lindex $centre 0]]]
    }
    set passes [concat [lsort -integer -increasing -index 1 $east] [lsort -integer -decreasing -index 1 $west]]

    # Walk the leaves, nearest flop next within each group of one arrival
    lassign [[$block findInst "scan_in_buffer_$index"] getLocation] here_x here_y
    set order {}
    foreach centre $passes {
      set members [dict get $band_leaves [lindex $centre 0]]
      foreach depth [lsort -integer -decreasing -unique [lmap member $members {lindex $member 3}]] {
        set left [lmap member $members {expr {[lindex $member 3] == $depth ? $member : [continue]}}]
        while {[llength $left]} {
          set best 0
          set best_distance ""
          set position 0
          foreach member $left {
            set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $position
              set best_distance $distance
            }
            incr position
          }
          lassign [lindex $left $best] inst here_x here_y
          lappend order $inst
          set left [lreplace $left $best $best]
        }
      }
    }
    set order [mde_chain_end $order $index $clock_of]
    puts "Scan order: chain $index on $clock, [llength $order] flops on [dict size $band_leaves] leaf nets"
    lset new_orders $index $order
  }
}

# Stitch the chains in the new order
# A scan input that leaves its net can leave a repair buffer without loads behind, so those nets are swept below.
set loosened {}
foreach chain $chains order $new_orders {
  set index [dict get $chain index]
  set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL" && [$old getName] eq [$previous getName]} {
      set previous [[$flop findITerm QN] getNet]
      continue
    }
    if {$old ne "NULL"} {
      dict set loosened [$old getName] 1
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Move the scan output's first buffer to the new last flop
  set port [$block findBTerm [dict get $chain scan_out]]
  set net [$port getNet]
  set tail ""
  for {set depth 0} {1} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $depth > 20} {
      utl::error FLW 949 "Scan order: no flop drives [$port getName] through buffers"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} break
    if {![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 949 "Scan order: [$port getName] is driven through [$driver getName] ($master)"
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  if {[$net getName] ne [$previous getName]} {
    dict set loosened [$net getName] 1
    if {$tail eq ""} {
      $port disconnect
      $port connect $previous
    } else {
      $tail disconnect
      $tail connect $previous
    }
  }
}

# Remove buffers left without loads
set removed 0
set sweep [dict keys $loosened]
while {[llength $sweep]} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loaded [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loaded
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loaded} continue
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [string match scan_in_buffer_* [$driver getName]]} {
    utl::error FLW 950 "Scan order: net $name is left without loads"
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend sweep [$input getName]
  }
}
puts "Scan order: $removed buffers without loads removed"

# Trace the chains again
foreach chain $chains order $new_orders {
  set index [dict get $chain index]
  set traced [mde_trace_chain $block $index]
  if {[lmap flop $traced {$flop getName}] ne [lmap flop $order {$flop getName}]} {
    utl::error FLW 951 "Scan order: chain $index in the database is not in the new order"
  }
}
mde_chain_figures after $new_orders $dbu

# Write the chain file again
set temporary $::env(MDE_SCAN_CHAINS).new
set chain_file [open $temporary w]
puts $chain_file "# Scan chains of mde_top in clock leaf order, written by flow/scan_order.tcl"
puts $chain_file "# chain INDEX clock CLOCK scan_in PORT scan_out PORT length FLOPS inversions COUNT"
puts $chain_file "# Then each flop in shift order, nearest scan_in first: POSITION INSTANCE POLARITY"
puts $chain_file "# Every scan hop goes from QN to SI, so a flop at an odd position holds the scan_in bit inverted (POLARITY 1)."
foreach chain $chains order $new_orders {
  dict with chain {
    puts $chain_file "chain $index clock $clock scan_in $scan_in scan_out $scan_out length $length inversions $length"
  }
  set position 0
  foreach flop $order {
    puts $chain_file "$position [$flop getName] [expr {$position % 2}]"
    incr position
  }
}
close $chain_file
file rename -force $temporary $::env(MDE_SCAN_CHAINS)
puts "Scan order: [llength $chains] chains written to $::env(MDE_SCAN_CHAINS)"
