# ===========================================================================
# chain_open.tcl : bad input, one scan input left open
# ===========================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
        [$inst findITerm SI] disconnect
        break
    }
}
