# ===========================================================================
# rotated.tcl : bad input, one cell turned by 90 degrees
# ===========================================================================

set inst [lindex [[ord::get_db_block] getInsts] 0]
$inst setOrient R90
