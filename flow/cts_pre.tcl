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
