# ===========================================================================
# spare_chained.tcl : bad input, an unlisted spare flop in a chain
# ===========================================================================

source [file join [file dirname [info script]] .. spares_eco unlisted_flop_chained.tcl]
