# ===========================================================================
# views.tcl : ddc_top abstract and per-corner timing view
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

set views [env_setting VIEW_DIR]
# The final database of the set handed off, without its .odb ending
set stage [env_setting VIEW_STAGE]
file mkdir $views

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract blocks every layer from M1 to M9 over the whole outline, so
# the chip routes no signal across the block and meets its supplies on M9.
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $stage.odb
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
    puts "views: $::env(TOP).lef from [file tail $stage].odb"
    exit
}

# ---------------------------------------------------------------------------
# Constraints without the port driver
# ---------------------------------------------------------------------------

# The view writer adds the driving cell's delay to every arc, so a copy of
# the functional constraints is read with each set_driving_cell line left
# out. A driver set any other way stops the session.
set corner [env_setting VIEW_CORNER]
set sdc_file [env_setting FLOW_SDC]
set copy [env_setting VIEW_WORK]/$::env(TOP)_$corner.view.sdc
file mkdir [file dirname $copy]

set kept {}
set dropped 0
set in [open $sdc_file]
foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $in
if {[regexp {set_driving_cell|set_drive\s} [join $kept "\n"]]} {
    error "views.tcl: $sdc_file still sets a port driver after $dropped lines were left out"
}
set out [open $copy w]
puts $out [join $kept "\n"]
close $out
puts "views: [file tail $sdc_file] read without $dropped driver lines"

# ---------------------------------------------------------------------------
# Timing view at one corner
# ---------------------------------------------------------------------------

# One corner a session, because a second corner loaded beside it would
# give every view the slow corner's clock-to-output.
foreach lib [concat [env_setting VIEW_LIBS] [env_setting VIEW_MACRO_LIBS]] { read_liberty $lib }
read_db $stage.odb
apply_layer_settings
read_spef [env_setting VIEW_SPEF]

# test_mode is held at 0 and scan_en left free, as in the flow, so that the
# view carries the scan input checks beside the functional ones.
read_top_constraints $copy 1
file delete $copy

# The view has no arc to a forwarded clock pin, so the insertion to each is
# logged for the integration notes.
foreach port {clk_att lane_clk} {
    with_output_to_variable text { report_arrival [get_ports $port] }
    if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "views.tcl: no rising arrival at $port"
    }
    puts [format "views: %s %s at %.1f to %.1f ps after clk_fs at its pin" $corner $port $early $late]
}

write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
puts "views: $::env(TOP)_$corner.lib from [file tail $stage] with extracted wires and propagated clocks"
