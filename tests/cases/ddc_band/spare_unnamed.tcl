# ===========================================================================
# spare_unnamed.tcl : bad input, a spare flip-flop without the prefix
# ===========================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*_sdfh_0" [$inst getName]]} {
        $inst rename unnamed_spare_flop
        break
    }
}
