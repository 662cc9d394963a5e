# ===========================================================================
# timing_view.tcl : band Liberty view at one corner
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

set corner [env_setting VIEW_CORNER]
set views  [env_setting VIEW_DIR]
file mkdir $views

# One corner a session, because a second corner loaded beside it would
# give every view the slow corner's clock-to-output.
foreach lib [env_setting VIEW_LIBS] { read_liberty $lib }
read_db [env_setting STAGE_DIR]/6_place.odb
apply_layer_settings

# The sign-off functional mode, without the port driver
set ::timing_view 1
with_output_to_variable text { read_sdc [env_setting FLOW_SDC] }
if {[string trim $text] ne ""} {
    puts $text
    error "timing_view.tcl: reading the constraints gave messages"
}

estimate_parasitics -placement
write_timing_model -library_name ddc_band_$corner $views/ddc_band_$corner.lib
puts "views: ddc_band_$corner.lib from the placed band, ideal clocks"
