# After the clock tree

set block [ord::get_db_block]

# Follow a clock net back through buffers and inverters to its port, and stop at a clock gate
proc mde_ungated_port {net} {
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
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Collect the registers on ungated core_clk leaves
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [mde_ungated_port $net] eq "core_clk"} {
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}

# Hang each SRAM clock pin on a leaf buffer of its own, beside the leaf of the nearest ungated register
# The copy has the leaf buffer's cell and input net, so the SRAM keeps the registers' depth, and it stands at the
# SRAM's clock pin. In run r13 the pins hung on the leaf nets themselves: u_rowabove's pin, 80 um from the 24
# registers that shared its net, and u_nbr's, 30 um from its net's registers, slowed those nets to 70 to 108 ps of
# clock slew at the typical corner, against a limit of 60.
set sram_buffers 0
foreach inst $::mde_sram_clocks {
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set leaf_net [lindex $best 1]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    utl::error FLW 932 "SRAM [$inst getName]: the nearest register leaf [$leaf_net getName] has no buffer driving it"
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_$sram_buffers"]
  set buffer_net [odb::dbNet_create $block "sram_clock_net_$sram_buffers"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  # The copy starts at the pin and is legalized off the macro by the detailed placement below
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock pin of [$inst getName] hung on [$buffer getName], a copy of [$driver getName]"
  incr sram_buffers
}

# Split the clock nets that cross a macro
source $::env(MDE_ROOT)/flow/clock_macro_split.tcl
mde_split_macro_sides clock_macro_split

# Read the constraints again with the tree in place, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
source $::env(MDE_SDC)
estimate_parasitics -placement

# Bring the early register and SRAM clock pins up to the late ones
source $::env(MDE_ROOT)/flow/cts_balance.tcl
mde_balance_clock $::env(MDE_BALANCE_WINDOW) $::env(MDE_BALANCE_STEP) $::env(MDE_BALANCE_ROUNDS) \
  $::env(MDE_BALANCE_BUFFER) clock_balance {estimate_parasitics -placement}
# and read the constraints again, since the registers' mean arrival has moved
source $::env(MDE_SDC)
estimate_parasitics -placement

# Stitch the chains again along the tree's leaves
# Chains stitched by location before the tree hop between leaves and clock gates, and in run r19 the hold repair
# placed 10,112 buffers for scan inputs alone. Each chain keeps its ports, clock and length.
source $::env(MDE_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every *xp* cell and so the HB delay cells, which leaves BUFx2 as the only hold buffer at about a third of HB4's delay.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup, then hold
# -max_iterations does not bound the iterations that the repair reports: in r11 (bound 9,000) and r12 (bound 6,000) it
# ran 13,600 and placed 12,610 buffers. By its 6,000th it had placed 5,852 and brought hold TNS within the margin to
# -271 ps, and the next 6,700 buffers only took that to -209 ps (RSZ-0064). A bound that works is still to be found.
# What is left is repaired again on global-route parasitics.
# A routing trial sets MDE_HOLD_REPAIR_ONLY=1 to reach the router quickly on RTL that still misses setup by far, and its hold repair may then worsen setup.
if {[info exists ::env(MDE_HOLD_REPAIR_ONLY)] && $::env(MDE_HOLD_REPAIR_ONLY)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -max_iterations 6000 -verbose
} else {
  repair_timing_helper -setup
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 6000 -verbose
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
foreach corner {slow fast} {
  puts "Corner $corner after the tree: setup WNS [format %.1f [worst_slack -max -corner $corner]] ps, hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
