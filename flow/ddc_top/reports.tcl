# ===========================================================================
# reports.tcl : ddc_top utilization, channels and slack by clock
# ===========================================================================

set report_block [ord::get_db_block]
set report_dbu   [$report_block getDbUnitsPerMicron]
set report_file  [env_setting STAGE_DIR]/3_place_summary.rpt
proc area_um2 {box} {
    expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($::report_dbu * $::report_dbu)}
}

set out [open $report_file w]

# ---------------------------------------------------------------------------
# Cells and utilization
# ---------------------------------------------------------------------------

set counts [dict create logic 0 flops 0 taps 0 buffers 0 macros 0]
set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
foreach inst [$report_block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($report_dbu * $report_dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "TAPCELL*" $name]} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match "SDF*" $name] || [string match "DFF*" $name]} {
            dict incr counts flops
        } else {
            dict incr counts logic
        }
    }
}

set row_area 0.0
foreach row [$report_block getRows] { set row_area [expr {$row_area + [area_um2 [$row getBBox]]}] }
set core_area [area_um2 [$report_block getCoreArea]]
set die_box   [$report_block getDieArea]

puts $out "Cells"
puts $out [format "  %-28s %10d" "logic cells" [dict get $counts logic]]
puts $out [format "  %-28s %10d" "flip-flops" [dict get $counts flops]]
puts $out [format "  %-28s %10d" "logic and flops" [expr {[dict get $counts logic] + [dict get $counts flops]}]]
puts $out [format "  %-28s %10d" "taps and end caps" [dict get $counts taps]]
puts $out [format "  %-28s %10d" "macros" [dict get $counts macros]]
puts $out "Areas (um2)"
puts $out [format "  %-28s %7.3f x %7.3f" "die (um)" \
    [expr {[$die_box dx] / double($report_dbu)}] [expr {[$die_box dy] / double($report_dbu)}]]
puts $out [format "  %-28s %10.1f" "core" $core_area]
puts $out [format "  %-28s %10.1f" "strip rows" $row_area]
puts $out [format "  %-28s %10.1f" "standard cells" $cell_area]
puts $out [format "  %-28s %10.1f" "taps and end caps" $tap_area]
puts $out [format "  %-28s %10.1f" "macros" $macro_area]
puts $out [format "  %-28s %9.1f%%" "strip utilization" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts $out [format "  %-28s %9.1f%%" "core utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

proc instance_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "reports.tcl: no instance $name" }
    return [$inst getBBox]
}

puts $out "Channels (um)"
set previous ""
foreach band {l1 l2 l5 e6} {
    set box [instance_box u_band_$band]
    if {$previous ne ""} {
        puts $out [format "  %-28s %8.3f from %8.3f to %8.3f" "band $previous to $band" \
            [expr {([$box xMin] - [$previous_box xMax]) / double($report_dbu)}] \
            [expr {[$previous_box xMax] / double($report_dbu)}] [expr {[$box xMin] / double($report_dbu)}]]
    }
    set previous $band
    set previous_box $box
}
set strip_top 0
foreach row [$report_block getRows] { set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}] }
set band_bottom [[instance_box u_band_l1] yMin]
set sram_top 0
foreach inst [$report_block getInsts] {
    if {[[$inst getMaster] getName] eq [env_setting SRAM_NAME]} { set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}] }
}
puts $out [format "  %-28s %8.3f" "strip top to bands" [expr {($band_bottom - $strip_top) / double($report_dbu)}]]
puts $out [format "  %-28s %8.3f" "SRAM tops to strip top" [expr {($strip_top - $sram_top) / double($report_dbu)}]]

# ---------------------------------------------------------------------------
# Slack by clock
# ---------------------------------------------------------------------------

# Every endpoint of a capture clock's path group, worst path each
proc group_slack {group {delay max}} {
    with_output_to_variable text {
        report_checks -path_delay $delay -path_group $group -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        incr count
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    list $worst $total $count
}

puts $out "Slack at SS, placement parasitics, ideal clocks (ps)"
puts $out [format "  %-12s %10s %12s %10s %10s %10s %12s" group WNS TNS endpoints period hold_WNS hold_TNS]
foreach clock {clk_fs clk_att clk_q lane_clk clk_cfg} {
    lassign [group_slack $clock] worst total count
    lassign [group_slack $clock min] hold_worst hold_total
    if {$count == 0} {
        puts $out [format "  %-12s %10s %12s %10d" $clock - - 0]
        continue
    }
    set period [get_property [get_clocks $clock] period]
    puts $out [format "  %-12s %10.1f %12.1f %10d %10.1f %10.1f %12.1f" \
        $clock $worst $total $count $period $hold_worst $hold_total]
}
lassign [group_slack {max_delay/setup}] worst total count
puts $out [format "  %-12s %10.1f %12.1f %10d" "max_delay" $worst $total $count]
close $out

# Worst paths of each clock
set paths_file [env_setting STAGE_DIR]/3_place_paths.rpt
file delete $paths_file
foreach clock {clk_fs clk_q lane_clk clk_att clk_cfg} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 \
        -fields {fanout cap slew} -digits 1 >> $paths_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths_file

puts [read [open $report_file]]
