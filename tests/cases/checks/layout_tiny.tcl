# Small clocked layouts

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out $::env(TINY_OUT)
set utilization $::env(TINY_UTILIZATION)
file mkdir $out

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog [file dirname [info script]]/layout_tiny.v
link_design layout_tiny

# Floorplan
initialize_floorplan -utilization $utilization -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram [$block findInst u_sram]
set sram_width [[$sram getMaster] getWidth]
$sram setOrient MY
$sram setLocation [expr {[$core xMax] - $sram_width}] [$core yMin]
$sram setPlacementStatus FIRM
write_db $out/floorplan_$utilization.odb
puts "Small layout: floorplan at $utilization% written"
if {$utilization != 54} {
  exit
}

# Place around the memory
global_placement -density 0.7 -pad_left 1 -pad_right 1
detailed_placement
write_db $out/balanced.odb
puts "Small layout: balanced tree written"

# Swap every cell to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} {
    $inst swapMaster [[ord::get_db] findMaster $other]
    incr swapped
  }
}
write_db $out/slvt.odb
puts "Small layout: $swapped cells swapped to SLVT"
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other]} {
    $inst swapMaster [[ord::get_db] findMaster $other]
  }
}

# Delay the right branch by twelve buffers
set right [$block findInst u_clk_right]
set previous [[$right findITerm A] getNet]
set location [$right getLocation]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master u_clk_delay_$index]
  set net [odb::dbNet_create $block clk_delay_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set previous $net
}
[$right findITerm A] connect $previous
detailed_placement
write_db $out/skewed.odb
puts "Small layout: right branch delayed by 12 buffers"

# Take the tree out and clock every sink from the port
set port_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[string match u_clk_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {CLK clk} && ($net eq "NULL" || [$net getName] ne "clk_gated")} {
      $iterm connect $port_net
    }
  }
}
write_db $out/no_tree.odb
puts "Small layout: clock tree removed"
