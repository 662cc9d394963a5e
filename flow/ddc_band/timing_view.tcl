# ===========================================================================
# timing_view.tcl : band Liberty view at one corner
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]

set corner [env_setting VIEW_CORNER]
set stage  [env_setting VIEW_STAGE]
set views  [env_setting VIEW_DIR]
file mkdir $views

# One corner a session, because a second corner loaded beside it would
# give every view the slow corner's clock-to-output.
foreach lib [env_setting VIEW_LIBS] { read_liberty $lib }
read_db [env_setting STAGE_DIR]/$stage.odb
apply_layer_settings

# The sign-off functional mode, without the port driver. On the routed
# band the wires are extracted first, so that the port budgets count from
# the mean arrival of the built tree.
set ::timing_view 1
if {[env_setting VIEW_PARASITICS] eq "extracted"} {
    extract_parasitics -ext_model_file [env_setting KIT_RCX]
    write_spef $views/$::env(TOP)_$corner.spef
    read_spef $views/$::env(TOP)_$corner.spef
    read_constraints_checked
    set source "the routed band, propagated clocks and extracted wires"
} else {
    with_output_to_variable text { read_sdc [env_setting FLOW_SDC] }
    if {[string trim $text] ne ""} {
        puts $text
        error "timing_view.tcl: reading the constraints gave messages"
    }
    estimate_parasitics -placement
    set source "the placed band, ideal clocks"
}

write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
puts "views: $::env(TOP)_$corner.lib from $source"
