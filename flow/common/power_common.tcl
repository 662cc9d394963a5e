# ===========================================================================
# power_common.tcl : sessions of the power recovery stage
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

# The top reads its constraints through its own procedure, which lets
# the known messages of the band views pass.
if {[info exists ::env(POWER_LEVEL)] && $::env(POWER_LEVEL) eq "top"} {
    source [file join [file dirname [info script]] .. ddc_top corners.tcl]
}

proc read_mode_constraints {mode} {
    set sdc [expr {$mode eq "shift" ? [env_setting SHIFT_SDC] : [env_setting FLOW_SDC]}]
    if {[info exists ::env(POWER_LEVEL)] && $::env(POWER_LEVEL) eq "top"} {
        read_top_constraints $sdc
    } elseif {$mode eq "shift"} {
        read_constraints_checked $sdc
    } else {
        read_constraints_built
    }
}

# One corner's Liberty, macros' views included, the database, its
# extracted SPEF and one mode's constraints with the tree built
proc load_power_session {db spef mode corner} {
    foreach lib [env_setting LIBS_$corner] { read_liberty $lib }
    if {[info exists ::env(MACRO_LIBS_$corner)]} {
        foreach lib $::env(MACRO_LIBS_$corner) { read_liberty $lib }
    }
    read_db $db
    apply_layer_settings
    read_spef $spef
    read_mode_constraints $mode
}

# The instance of a pin by name, or "" for a port
proc instance_of {pin} {
    set pin_name [string map {\\ {}} [get_full_name $pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} { return "" }
    return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc find_cell {name} {
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$inst eq ""} { error "power: no instance $name" }
    return $inst
}
