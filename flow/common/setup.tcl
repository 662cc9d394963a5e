# ===========================================================================
# setup.tcl : libraries, corners, RC and layers for every stage
# ===========================================================================

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setup.tcl: $name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
source [file join [file dirname [info script]] checks.tcl]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef [env_setting TECH_LEF]
    foreach lef [env_setting CELL_LEFS] { read_lef $lef }
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    }
}

# Placement is timed at the slow corner alone.
proc read_timing_views {} {
    foreach lib [env_setting LIBS_SS] { read_liberty $lib }
    if {[info exists ::env(MACRO_LIBS)]} {
        foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
    }
}

# ---------------------------------------------------------------------------
# Layers, wires and cell rules
# ---------------------------------------------------------------------------

# Routing layers need the tracks, which a fresh floorplan lacks until
# it sources them.
proc apply_layer_settings {{tracks 1}} {
    source [env_setting KIT_RC]
    if {$tracks} {
        set_routing_layers -signal [env_setting SIGNAL_LAYERS] -clock [env_setting CLOCK_LAYERS]
    }
    set_dont_use [env_setting DONT_USE]
}

# ---------------------------------------------------------------------------
# Stage hand-over
# ---------------------------------------------------------------------------

# A stage starts from the database of the one before and reads the
# constraints again, because the database holds no SDC.
proc load_stage {odb_file} {
    read_timing_views
    read_db $odb_file
    apply_layer_settings
    read_constraints
}

# The flow variant of the constraints holds test_mode at 0 and leaves
# scan_en free. A name that matches nothing stops the stage.
proc read_constraints {} {
    set ::flow_sdc 1
    with_output_to_variable text { read_sdc [env_setting FLOW_SDC] }
    if {[string trim $text] ne ""} {
        puts $text
        error "setup.tcl: reading the constraints gave messages"
    }
}

proc save_stage {name} {
    set out [env_setting STAGE_DIR]
    write_db  $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}
