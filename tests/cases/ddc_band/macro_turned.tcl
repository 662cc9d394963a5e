# ===========================================================================
# macro_turned.tcl : bad input, an SRAM placed turned by 90 degrees
# ===========================================================================

read_lef $::env(SRAM_LEF)
set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set sram [odb::dbInst_create [ord::get_db_block] $master u_sram_case]
$sram setOrient R90
$sram setLocation 2000 2000
$sram setPlacementStatus FIRM
