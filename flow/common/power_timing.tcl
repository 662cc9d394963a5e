# ===========================================================================
# power_timing.tcl : whole-design timing of one mode at one corner
# ===========================================================================

# One session for each mode and corner, as sign-off times them: the
# database with its extracted SPEF, the corner's Liberty (macros' views
# included) and the mode's constraints with the tree built. Writes the
# worst setup and hold slack, the electrical violators, and for every
# instance its least setup and hold slack over its data pins and, for a
# register, the net on its clock pin.

source [file join [file dirname [info script]] power_common.tcl]

set mode   [env_setting POWER_MODE]
set corner [env_setting POWER_CORNER]
load_power_session [env_setting POWER_DB] [env_setting POWER_SPEF] $mode $corner

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]

with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violators [llength [regexp -all -inline {\(VIOLATED\)} $text]]
set out [open [env_setting POWER_TIMING_OUT].electrical w]
puts $out $text
close $out

# Per instance, in ps: least setup slack over the pins that are not clock
# pins, least hold slack over its inputs and over its outputs (for a
# register, of the paths that it captures and that it launches), and the
# net and the clocks on a register's clock pin
set out [open [env_setting POWER_TIMING_OUT].new w]
puts $out "instance\tsetup_ps\thold_in_ps\thold_out_ps\tclock_net\tclocks"
foreach inst [get_cells *] {
    set worst_setup 1e9
    set worst_hold(input) 1e9
    set worst_hold(output) 1e9
    set clock_net "-"
    set clocks "-"
    foreach pin [get_pins -of_objects $inst] {
        set name [get_full_name $pin]
        if {[regexp {/(CLK|GCLK)$} $name]} {
            if {[regexp {/CLK$} $name]} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} { set clock_net [get_full_name $net] }
                set names [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
                if {[llength $names] > 0} { set clocks [join $names ,] }
            }
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst_setup} { set worst_setup $slack }
        set slack [get_property $pin slack_min]
        set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
        if {$slack ne "" && $slack < $worst_hold($direction)} { set worst_hold($direction) $slack }
    }
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $worst_setup $worst_hold(input) \
        $worst_hold(output) $clock_net $clocks] \t]
}
close $out
file rename -force [env_setting POWER_TIMING_OUT].new [env_setting POWER_TIMING_OUT]

# Cells that share a data net with a cell whose hold slack lies within
# the window of the worst: a change of their pin capacitance moves that
# net's delay.
set window [env_setting POWER_HOLD_WINDOW]
set limit [expr {$hold * 1e12 + $window}]
set out [open [env_setting POWER_TIMING_OUT].neighbours.new w]
set handle [open [env_setting POWER_TIMING_OUT]]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name setup_slack hold_in hold_out clock_net clocks
    if {min($hold_in, $hold_out) >= $limit} continue
    set inst [find_cell $name]
    set names {}
    foreach pin [get_pins -of_objects $inst] {
        if {[regexp {/(CLK|GCLK)$} [get_full_name $pin]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net] {
            set other_inst [instance_of $other]
            if {$other_inst ne "" && $other_inst ne $name && $other_inst ni $names} { lappend names $other_inst }
        }
    }
    puts $out [join [concat [list $name] $names] " "]
}
close $handle
close $out
file rename -force [env_setting POWER_TIMING_OUT].neighbours.new [env_setting POWER_TIMING_OUT].neighbours

puts [format "timing: %s %s setup %.3f ps hold %.3f ps electrical %d" $mode $corner \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $violators]
