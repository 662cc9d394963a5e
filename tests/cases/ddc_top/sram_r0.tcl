# ===========================================================================
# sram_r0.tcl : bad input, the L2 SRAM standing at R0
# ===========================================================================

set sram [[ord::get_db_block] findInst u_coef_ram_l2.u_sram]
$sram setPlacementStatus PLACED
$sram setOrient R0
