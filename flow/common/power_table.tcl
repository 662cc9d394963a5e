# ===========================================================================
# power_table.tcl : power of every instance at one corner on the workload
# ===========================================================================

# Reads a routed database with its extracted SPEF, the Liberty of one
# corner (macros' views included) and the pin activity of the workload's gate-level simulation
# (the activity file that sign-off's power check writes), and writes a
# table of internal, switching and leakage power for each instance. With
# POWER_SWAPS set, the listed instances take the listed masters first,
# for a what-if figure. With POWER_CLOCK_ONLY set, a second table gives
# the registers' power with only their clock pins toggling, which is
# their clock pin power.

source [file join [file dirname [info script]] setup.tcl]

set corner [env_setting POWER_CORNER]
foreach lib [env_setting LIBS_$corner] { read_liberty $lib }
if {[info exists ::env(MACRO_LIBS_$corner)]} {
    foreach lib $::env(MACRO_LIBS_$corner) { read_liberty $lib }
}
read_db [env_setting POWER_ODB]
read_spef [env_setting POWER_SPEF]
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Ports as sign-off's configuration drives and loads them
set_driving_cell -lib_cell [env_setting POWER_PORT_DRIVER] [all_inputs]
set_load [expr {[env_setting POWER_PORT_LOAD_FF] / 1000.0}] [all_outputs]

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# Lines of the form: set "::so::activity(NAME)" {DENSITY DUTY}. Any other
# line but the file's closing loop stops the run.
proc read_activity {path} {
    set table [dict create]
    set handle [open $path]
    set skipped 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            dict set table [string map {\\ {}} $name] [list $density $duty]
        } elseif {[regexp {^(foreach|\s|\})} $line] || $line eq ""} {
            incr skipped
        } else {
            close $handle
            error "power_table.tcl: unread activity line: $line"
        }
    }
    close $handle
    if {[dict size $table] == 0} { error "power_table.tcl: no activity in $path" }
    return $table
}

set activity [read_activity [env_setting POWER_ACTIVITY]]
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    incr pins
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "power: $annotated of $pins pins annotated"
if {$annotated < 0.95 * $pins} { error "power_table.tcl: under 95% of the pins annotated" }

# ---------------------------------------------------------------------------
# What-if masters
# ---------------------------------------------------------------------------

if {[info exists ::env(POWER_SWAPS)] && $::env(POWER_SWAPS) ne ""} {
    set handle [open $::env(POWER_SWAPS)]
    set swapped 0
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lassign $line name master
        set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
        if {$inst eq ""} { error "power_table.tcl: no instance $name" }
        set lib_cell [get_lib_cells -quiet */$master]
        if {$lib_cell eq ""} { error "power_table.tcl: no Liberty cell $master" }
        replace_cell $inst $lib_cell
        incr swapped
    }
    close $handle
    puts "power: $swapped instances take other masters"
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

# Per instance, as the router's power report gives it in JSON; the
# breakdown script reads it.
proc write_table {path} {
    report_power -instances [get_cells *] -digits 6 -format json > $path.new
    file rename -force $path.new $path
}

write_table [env_setting POWER_OUT]
with_output_to_variable total { report_power -digits 6 }
puts $total

if {[info exists ::env(POWER_CLOCK_ONLY)] && $::env(POWER_CLOCK_ONLY) ne ""} {
    set registers [get_cells -quiet -filter "is_sequential == 1" *]
    foreach pin [get_pins -of_objects $registers] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[regexp {\.CLK$} $name] || ![dict exists $activity $name]} continue
        set_power_activity -pins $pin -density 0 -duty [lindex [dict get $activity $name] 1]
    }
    write_table $::env(POWER_CLOCK_ONLY)
}
puts "power: table written"
