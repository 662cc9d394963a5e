# ===========================================================================
# list_names_logic.tcl : bad input, the used-spare list names a chain flop
# ===========================================================================

source [file join [file dirname [info script]] .. spares_eco list_names_logic.tcl]
