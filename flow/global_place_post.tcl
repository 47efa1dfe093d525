# After global placement

# Soften the channel's density limit
# The limit holds global placement to a share of the reference channel. The detailed placer reads every hard blockage as solid, so the limit is made soft before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && $density > 0 && $density < 100} {
    $blockage setSoft
    puts "Blockage with a [format %.0f $density]% density limit made soft"
  }
}

source $::env(MDE_ROOT)/flow/scan_stitch.tcl

# Connect the supplies of the scan buffers, which came after the grid
source $::env(MDE_ROOT)/flow/checks.tcl
global_connect
mde_check_supplies floorplanning
