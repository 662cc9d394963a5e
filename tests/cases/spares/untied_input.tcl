# ===========================================================================
# untied_input.tcl : bad input, one AOI22 input of a spare left open
# ===========================================================================

set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_aoi22_0" [$inst getName]]} continue
    $inst getName
}]]
set inst [[ord::get_db_block] findInst [lindex $names 0]]
set pin  [$inst findITerm B2]
[$pin getNet] setDoNotTouch 0
$inst setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
