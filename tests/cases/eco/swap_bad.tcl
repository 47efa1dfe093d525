# Swap between different outlines, which the ECO must refuse

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MDE_ROOT)/flow/eco_procs.tcl
mde_read_design $::env(MDE_SWAP_BAD_ODB) $::env(MDE_SWAP_BAD_SDC)

# Pick an inverter or buffer and a drive strength of another width
set ::swaps {}
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(INV|BUF)x(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> kind drive suffix]} continue
  foreach other_drive {1 2 3 4 5 6 8 12} {
    set other [$db findMaster $kind\x$other_drive$suffix]
    if {$other ne "NULL" && [$other getWidth] != [$master getWidth]} {
      puts "Swapping [$inst getName] from [$master getName] to [$other getName]"
      mde_try_swap $inst $other {expr 1}
      puts "The swap was accepted"
      exit 0
    }
  }
}
error "no inverter or buffer with a wider twin in the test database"
