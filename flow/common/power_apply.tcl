# ===========================================================================
# power_apply.tcl : the chosen swaps and downsizes on the routed database
# ===========================================================================

# Threshold-voltage swaps keep the footprint and the pins, so they need no
# routing. Downsized cells keep their placement point; their nets lose their wires
# and the router takes them again (reroute.tcl), the gaps they leave take
# fill, and no other cell moves. A downsized cell on a clock net stops
# the stage. The result is saved with its extracted SPEF.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reroute.tcl]

read_timing_views
read_db [env_setting POWER_DB]
apply_layer_settings

set db      [ord::get_db]
set block   [ord::get_db_block]
set name    [env_setting POWER_STAGE]
set stages  [env_setting STAGE_DIR]
set reports [env_setting REPORT_DIR]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "power_apply.tcl: no cell $name" }
    return $master
}

# ---------------------------------------------------------------------------
# Chosen changes
# ---------------------------------------------------------------------------

set swaps {}
set sizes {}
set handle [open [env_setting POWER_SELECTED]]
while {[gets $handle line] >= 0} {
    if {$line eq ""} continue
    lassign $line inst_name old new kind
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "power_apply.tcl: no instance $inst_name" }
    if {[[$inst getMaster] getName] ne $old} {
        error "power_apply.tcl: $inst_name is [[$inst getMaster] getName], not $old"
    }
    set master [find_master $new]
    if {[$master getWidth] == [[$inst getMaster] getWidth]} {
        lappend swaps [list $inst $master]
    } else {
        lappend sizes [list $inst $master]
    }
}
close $handle

foreach item $swaps {
    lassign $item inst master
    if {![$inst swapMaster $master]} { error "power_apply.tcl: [$inst getName] does not take [$master getName]" }
}
puts "power: [llength $swaps] cells take another threshold voltage"

# ---------------------------------------------------------------------------
# Downsizes and their nets
# ---------------------------------------------------------------------------

set rerouted 0
set rerouted_nets [open $reports/$name.rerouted w]
if {[llength $sizes] > 0} {
    foreach item $sizes {
        lassign $item inst master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                error "power_apply.tcl: [$inst getName] is on clock net [$net getName]"
            }
        }
    }
    foreach item $sizes {
        foreach iterm [[lindex $item 0] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { puts $rerouted_nets [$net getName] }
        }
    }
    set before [placement_state]
    global_route -start_incremental
    # The placement point (the lower left corner of the placed outline, as
    # the DEF gives it) stays; in a mirrored orientation the master's
    # origin then moves with the width.
    foreach item $sizes {
        lassign $item inst master
        set location [$inst getLocation]
        if {![$inst swapMaster $master]} { error "power_apply.tcl: [$inst getName] does not take [$master getName]" }
        $inst setLocation {*}$location
        if {[$inst getLocation] ne $location} { error "power_apply.tcl: [$inst getName] moved" }
    }
    puts "power: [llength $sizes] cells downsized at their origin"
    set rerouted [reroute_changed_nets $before $reports/$name.congestion.rpt $reports/$name.drc.rpt "after downsizing"]
    filler_placement -prefix POWER_FILL_ [env_setting FILL_CELLS]
}
close $rerouted_nets

global_connect
check_placement -verbose
save_stage $name

# Changed cells with their outlines in um, for the record and the picture
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/$name.changed w]
set boxes [open $reports/$name.boxes w]
foreach item [concat $swaps $sizes] {
    lassign $item inst master
    set box [$inst getBBox]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    puts $out "[$inst getName] [$master getName] $outline"
    puts $boxes "[$master getName] $outline"
}
close $out
close $boxes

extract_parasitics -ext_model_file [env_setting KIT_RCX]
write_spef $stages/$name.spef
puts "power: $rerouted nets rerouted"
