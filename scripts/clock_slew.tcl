# Clock pin slews of a flow stage's database, at the flow's corners
#
# A report for judging a clock tree before routing, on the stage's own parasitic estimate (placement, or global
# routes from 5_1_grt on). It counts register and SRAM clock pins whose slew at any loaded corner exceeds the limit of
# the specification's clock rules (60 ps), so the slow corner, the worst of them, decides. The sign-off judges the
# final layout at the typical corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MDE_CLOCK_SLEW_STAGE).odb $::env(MDE_CLOCK_SLEW_STAGE).sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(MDE_CLOCK_SLEW_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set limit $::env(MDE_CLOCK_SLEW_LIMIT)
set pins [concat [all_registers -clock_pins] [get_pins -hierarchical -quiet */clk]]
if {![llength $pins]} {
  error "Clock slew: no clock pins in $::env(MDE_CLOCK_SLEW_STAGE).odb"
}
set over 0
set worst 0
set worst_name ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "Clock slew: no slew at [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_name [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "Clock slew over the limit: %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
}
puts [format "Clock slew on %s: %d of %d clock pins over %.0f ps, worst %.1f ps at %s" \
  $::env(MDE_CLOCK_SLEW_STAGE) $over [llength $pins] $limit $worst $worst_name]
