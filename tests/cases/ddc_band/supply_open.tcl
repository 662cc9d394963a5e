# ===========================================================================
# supply_open.tcl : bad input, one cell's VDD pin left open
# ===========================================================================

foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} {
        $pin disconnect
        break
    }
}
