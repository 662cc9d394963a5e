# ===========================================================================
# bands_swapped.tcl : bad input, bands L1 and L2 trading places
# ===========================================================================

set block [ord::get_db_block]
set first  [$block findInst u_band_l1]
set second [$block findInst u_band_l2]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
$first setLocation $x2 $y2
$second setLocation $x1 $y1
