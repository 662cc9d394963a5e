# ===========================================================================
# unmatched.tcl : bad input, a constraint whose pin matches nothing
# ===========================================================================

set ::env(FLOW_SDC) [file join [file dirname [info script]] unmatched.sdc]
read_constraints
