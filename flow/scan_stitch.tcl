# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(MDE_ROOT)/flow/scan_procs.tcl

# Collect scan flops with their clock ports
set clock_of {}
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [mde_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock port behind it"
  }
  dict set clock_of [$inst getName] $clock
  set location [$inst getLocation]
  dict lappend flops_of $clock [list $inst [lindex $location 0] [lindex $location 1]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![dict exists $clock_of [$inst getName]]} {
    set clock [mde_clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne ""} {
      dict set clock_of [$inst getName] $clock
    }
  }
}
dict for {clock flops} $flops_of {
  puts "Scan stitch: [llength $flops] scan flops on $clock"
}

# Split the chains
# The last scan port carries the ring chain, the others share the core flops in horizontal bands.
set scan_ins 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_ins
  }
}
set core_chains [expr {$scan_ins - 1}]
set core_flops [lsort -integer -index 2 [dict get $flops_of core_clk]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set count [llength $core_flops]
  set band [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  lappend chains [list core_clk $band]
}
lappend chains [list ring_clk [dict get $flops_of ring_clk]]

# Stitch each chain
set chain_file [open $::env(MDE_SCAN_CHAINS) w]
puts $chain_file "# Scan chains of mde_top, written by flow/scan_stitch.tcl"
puts $chain_file "# chain INDEX clock CLOCK scan_in PORT scan_out PORT length FLOPS inversions COUNT"
puts $chain_file "# Then each flop in shift order, nearest scan_in first: POSITION INSTANCE POLARITY"
puts $chain_file "# Every scan hop goes from QN to SI, so a flop at an odd position holds the scan_in bit inverted (POLARITY 1)."
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set enable_master [$db findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach entry $chains {
  lassign $entry clock members

  # Order by location, with passes about 3 um high
  set heights [lmap member $members {lindex $member 2}]
  set span [expr {([tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights]) / double($dbu)}]
  set passes [expr {max(2, 2 * round($span / 6.0))}]
  set order [lmap member [mde_serpentine $members $passes] {lindex $member 0}]

  # Move a synchronizer's first stage away from the chain's end
  set order [mde_chain_end $order $index $clock_of]

  # Connect the scan input port through a buffer of its own
  # The flow buffered the ports before the chains existed, so the scan inputs have none. In run r13 scan_in[0], whose
  # chain starts near the port, met its first flop directly, and the sign-off's electrical check wants a buffer or pad
  # between each input port and its logic. The buffer starts at the port and is legalized with the other cells.
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set pin_box [$scan_in getBBox]
  set core [$block getCoreArea]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation [$core xMin] [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous

  # Connect each flop's scan input to the previous output
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }

  # Drive the scan output port from the last flop in place of its tie-low
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }

  # Drive the scan enables of each run of 32 flops from a buffer of their own
  # Left on one net, the 25,000 scan enable pins made the resizer's design repair take over an hour on its Steiner estimates.
  set group 0
  for {set first 0} {$first < [llength $order]} {incr first 32} {
    set members [lrange $order $first [expr {$first + 31}]]
    set enable_net [[[lindex $members 0] findITerm SE] getNet]
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${index}_$group"]
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "scan_enable_${index}_$group"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $group_net
    foreach flop $members {
      [$flop findITerm SE] connect $group_net
    }
    incr group
  }

  # Describe the chain
  set length [llength $order]
  puts $chain_file "chain $index clock $clock scan_in scan_in\[$index\] scan_out scan_out\[$index\] length $length inversions $length"
  set position 0
  foreach flop $order {
    puts $chain_file "$position [$flop getName] [expr {$position % 2}]"
    incr position
  }
  puts "Scan stitch: chain $index on $clock, $length flops in $passes passes, $group scan enable buffers"
  incr index
}
close $chain_file
puts "Scan stitch: $index chains written to $::env(MDE_SCAN_CHAINS)"

# Keep the placed order for the tree stage
# The tree stage stitches the chains again and rewrites the chain file, so it reads this copy, and a second run of
# that stage starts from the placed chains as the first did.
file copy -force $::env(MDE_SCAN_CHAINS) [file rootname $::env(MDE_SCAN_CHAINS)]_placed.txt

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Scan stitch: $removed tie cells removed"
