# ===========================================================================
# off_grid.tcl : bad input, one spare gate moved 10 um east
# ===========================================================================

set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_nand2_0" [$inst getName]]} continue
    $inst getName
}]]
set inst [[ord::get_db_block] findInst [lindex $names 0]]
set box  [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] [$box yMin]
$inst setPlacementStatus FIRM
