# ===========================================================================
# power_select.tcl : choice of threshold-voltage swaps and downsizes
# ===========================================================================

# At the slow corner in func, with the start database's extracted wires,
# each candidate change is first tried alone to measure the setup slack
# that it uses: the least slack over the cell's data pins before and
# after. Changes are then taken in order of power saved per picosecond
# used, and one is kept only while that least slack stays at or above the
# guard and, for a downsize, while its output's edge stays sharp. Changes
# near a remaining slew, capacitance or fanout violator, or near a path
# under the guard, are then taken back. Hold is judged afterwards, per mode and corner,
# on the whole design.

source [file join [file dirname [info script]] power_common.tcl]

load_power_session [env_setting POWER_DB] [env_setting POWER_SPEF] func SS

# Where the start's worst path already lies under the guard, that path's
# slack is the guard: no change may take it lower.
set start_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set guard [expr {min([env_setting POWER_SETUP_GUARD], $start_wns)}]
puts [format "select: start's worst setup %.3f ps, guard %.3f ps" $start_wns $guard]

# Least setup slack in ps over the data pins of a cell
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[regexp {/(CLK|GCLK)$} [get_full_name $pin]]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst slew at a cell's outputs, ps
proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "output"} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A downsize may slow its output's edge by half, up to POWER_SLEW_CAP ps.
proc slew_kept {inst before} {
    set after [output_slew $inst]
    return [expr {$after <= max(1.5 * $before, $before + 5.0) && $after <= [env_setting POWER_SLEW_CAP]}]
}

# A downsize keeps the threshold voltage that the cell has by then.
proc target_master {inst master kind} {
    if {$kind ne "size"} { return $master }
    set now [get_property $inst ref_name]
    regexp {_ASAP7_75t_(SL|L|R)$} $now -> vt
    return [regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt]
}

proc lib_cell {master} {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} { error "power_select.tcl: no Liberty cell $master" }
    return $cell
}

# ---------------------------------------------------------------------------
# Candidates and the cells left out
# ---------------------------------------------------------------------------

set excluded [dict create]
set handle [open [env_setting POWER_EXCLUDE]]
while {[gets $handle line] >= 0} {
    if {$line ne ""} { dict set excluded [lindex $line 0] [lrange $line 1 end] }
}
close $handle

set candidates {}
set handle [open [env_setting POWER_GAIN]]
while {[gets $handle line] >= 0} {
    lassign $line name master kind saved leakage
    if {[dict exists $excluded $name]} continue
    set inst [find_cell $name]
    lappend candidates [list $name $inst $master $kind $saved]
}
close $handle
puts "select: [llength $candidates] candidate changes, [dict size $excluded] cells left out"

# ---------------------------------------------------------------------------
# Slack used by each change alone
# ---------------------------------------------------------------------------

set ranked {}
foreach candidate $candidates {
    lassign $candidate name inst master kind saved
    set before [cell_slack $inst]
    if {$before < $guard} continue
    set old [get_property $inst ref_name]
    replace_cell $inst [lib_cell [target_master $inst $master $kind]]
    set used [expr {max($before - [cell_slack $inst], 0.05)}]
    replace_cell $inst [lib_cell $old]
    lappend ranked [list [expr {$saved / $used}] $name $inst $master $kind $saved $used]
}
set ranked [lsort -decreasing -real -index 0 [lsort -index 1 $ranked]]
puts "select: [llength $ranked] changes with slack above the guard of $guard ps"

# ---------------------------------------------------------------------------
# Greedy choice
# ---------------------------------------------------------------------------

set chosen [dict create]
foreach item $ranked {
    lassign $item ratio name inst master kind saved used
    set old [get_property $inst ref_name]
    set new [target_master $inst $master $kind]
    if {$new eq $old} continue
    if {$kind eq "size"} { set slew_before [output_slew $inst] }
    replace_cell $inst [lib_cell $new]
    if {[cell_slack $inst] < $guard || ($kind eq "size" && ![slew_kept $inst $slew_before])} {
        replace_cell $inst [lib_cell $old]
        continue
    }
    if {[dict exists $chosen $name]} {
        dict set chosen $name [list [lindex [dict get $chosen $name] 0] $new "[lindex [dict get $chosen $name] 2]+$kind"]
    } else {
        dict set chosen $name [list $old $new $kind]
    }
}
proc undo_change {name} {
    lassign [dict get $::chosen $name] old new kind
    replace_cell [find_cell $name] [lib_cell $old]
    dict unset ::chosen $name
}

# Electrical violators: the changed drivers of the nets of violating pins
# go back.
proc electrical_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators -verbose }
    return [lsort -unique [regexp -all -inline -line {^Pin \S+} $text]]
}

set undone 0
for {set round 0} {$round < 10} {incr round} {
    set pins [electrical_violators]
    if {[llength $pins] == 0} break
    set names {}
    foreach line $pins {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 1]]]
        if {$pin eq ""} { set pin [get_ports -quiet [lindex $line 1]] }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net] {
            set name [instance_of $other]
            if {$name ne "" && [dict exists $chosen $name] && $name ni $names} { lappend names $name }
        }
    }
    if {[llength $names] == 0} { error "power_select.tcl: [llength $pins] electrical violators with no change on their nets" }
    foreach name $names { undo_change $name; incr undone }
}
if {[llength [electrical_violators]] > 0} { error "power_select.tcl: electrical violators remain" }
puts "select: $undone changes taken back for slew, capacitance or fanout"

# A change also loads its driver, and a register's clock pin its clock
# net, differently, which the slack through the cell itself does not show.
# The changed cells on paths under the guard go back; where a path has
# none, the changed loads of its nets and the changed registers on the
# clock nets of its start and end go back.
proc changes_near {path} {
    set names {}
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [instance_of $pin]
        if {$name eq ""} continue
        if {[dict exists $::chosen $name] && $name ni $names} { lappend names $name }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend nets $net }
    }
    if {[llength $names] > 0} { return $names }
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [instance_of $point]
        if {$name eq ""} continue
        set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
        if {$clock_pin ne ""} { lappend nets [get_nets -of_objects $clock_pin] }
    }
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net] {
            set name [instance_of $load]
            if {$name ne "" && [dict exists $::chosen $name] && $name ni $names} { lappend names $name }
        }
    }
    return $names
}

set undone 0
for {set round 0} {$round < 20} {incr round} {
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$wns >= $guard} break
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max $guard -group_path_count 2000 -endpoint_path_count 1] {
        foreach name [changes_near $path] { if {$name ni $names} { lappend names $name } }
    }
    if {[llength $names] == 0} { error "power_select.tcl: worst setup $wns ps under the guard with no change near" }
    foreach name $names { undo_change $name; incr undone }
}
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$wns < $guard} { error "power_select.tcl: worst setup $wns ps under the guard" }
puts [format "select: %d changes taken back on paths under the guard; %d cells changed, worst setup %.3f ps" \
    $undone [dict size $chosen] $wns]

set out [open [env_setting POWER_SELECTED].new w]
foreach name [lsort [dict keys $chosen]] {
    lassign [dict get $chosen $name] old new kind
    puts $out "$name $old $new $kind"
}
close $out
file rename -force [env_setting POWER_SELECTED].new [env_setting POWER_SELECTED]
