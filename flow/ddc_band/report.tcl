# ===========================================================================
# report.tcl : utilization, cells and slack per clock after placement
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_setting STAGE_DIR]/6_place.odb
estimate_parasitics -placement

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [env_setting REPORT_DIR]
file mkdir $reports

# ---------------------------------------------------------------------------
# Area and cells
# ---------------------------------------------------------------------------

set kinds {flops 0 clock_gates 0 buffers 0 taps 0 logic 0}
set areas {flops 0.0 clock_gates 0.0 buffers 0.0 taps 0.0 logic 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match "SDF*" $name] || [string match "DFF*" $name]} {
        set kind flops
    } elseif {[string match "ICG*" $name]} {
        set kind clock_gates
    } elseif {[string match "TAPCELL*" $name]} {
        set kind taps
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die  [$block getDieArea]
set cell_area [expr {[tcl::mathop::+ {*}[dict values $areas]] - [dict get $areas taps]}]

set out [open $reports/cells.rpt w]
puts $out [format "%-12s %8s %12s" kind count area_um2]
foreach kind [dict keys $kinds] {
    puts $out [format "%-12s %8d %12.2f" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
puts $out [format "%-12s %.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "%-12s %.3f x %.3f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "%-12s %.2f %%" utilization [expr {100.0 * $cell_area / $core_area}]]
puts $out [format "%-12s %.2f %%" with_taps [expr {100.0 * ($cell_area + [dict get $areas taps]) / $core_area}]]
close $out
report_design_area

# ---------------------------------------------------------------------------
# Slack per clock
# ---------------------------------------------------------------------------

proc slack_by_clock {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set found {}
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set name  [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $found $name]} { dict set found $name [list 1e30 0.0 0] }
        lassign [dict get $found $name] worst total count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
        dict set found $name [list $worst $total [expr {$count + 1}]]
    }
    return $found
}

set setup [slack_by_clock max]
set hold  [slack_by_clock min]
set out [open $reports/slack.rpt w]
puts $out [format "%-8s %10s %12s %10s %12s %9s" clock setup_wns setup_tns hold_wns hold_tns endpoints]
foreach clock [lsort [dict keys $setup]] {
    lassign [dict get $setup $clock] wns tns count
    lassign [expr {[dict exists $hold $clock] ? [dict get $hold $clock] : {0 0 0}}] hold_wns hold_tns
    puts $out [format "%-8s %10.1f %12.1f %10.1f %12.1f %9d" $clock $wns $tns $hold_wns $hold_tns $count]
}
close $out

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

set out $reports/paths.rpt
file delete $out
foreach clock [lsort [dict keys $setup]] {
    if {$clock eq "none"} continue
    with_output_to_variable text {
        report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 \
            -endpoint_path_count 1 -fields {capacitance slew fanout input_pin} -digits 1
    }
    set channel [open $out a]
    puts $channel "==== $clock"
    puts $channel $text
    close $channel
}
with_output_to_variable text { report_checks -path_delay min -group_path_count 3 -digits 1 }
set channel [open $out a]
puts $channel "==== hold"
puts $channel $text
close $channel

with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set channel [open $reports/electrical.rpt w]
puts $channel $text
close $channel

check_macros
check_supplies
check_constraints
