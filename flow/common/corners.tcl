# ===========================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Setup is repaired at SS and hold at both corners. Note that a divided
# clock then takes the slow corner's latency up to its divider at FF as
# well, so the flow may pad hold that sign-off, one corner at a time,
# finds met.
proc read_corner_views {} {
    define_corners SS FF
    foreach lib [env_setting LIBS_SS] { read_liberty -corner SS $lib }
    foreach lib [env_setting LIBS_FF] { read_liberty -corner FF $lib }
}

proc load_stage_corners {odb_file} {
    read_corner_views
    read_db $odb_file
    apply_layer_settings
    read_constraints
}

# Clock wires are estimated on M5, whose resistance is well under the
# kit's blended clock value.
proc apply_clock_wires {} {
    set_wire_rc -clock -layer [env_setting CLOCK_WIRE_LAYER]
}

# After the tree the port budgets count from the mean register arrival,
# so the constraints are read again with the tree in place. That read runs
# the first timing update of a fresh session, which warns once for each
# XOR and XNOR cell of the FF RVT library with a missing arc group. Those
# lines are let through and any other message stops the stage.
proc read_constraints_checked {{sdc_file ""}} {
    if {$sdc_file eq ""} { set sdc_file [env_setting FLOW_SDC] }
    set ::clock_tree_built 1
    with_output_to_variable text { read_sdc $sdc_file }
    set lines [lsearch -all -inline -not -regexp [split $text "\n"] {SIMPLE_RVT_FF_nldm_[0-9]+/X(N)?OR2x[12]_ASAP7_75t_R |^\s*$}]
    if {[llength $lines] > 0} {
        puts $text
        error "corners.tcl: reading the constraints gave messages"
    }
    set_propagated_clock [all_clocks]
}

proc read_constraints_built {} {
    set ::flow_sdc 1
    read_constraints_checked
}

# ---------------------------------------------------------------------------
# Clock and slack summaries
# ---------------------------------------------------------------------------

# Insertion delay and skew per clock and corner, derates included
proc clock_summary {stage} {
    set text ""
    foreach corner {SS FF} {
        with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
        with_output_to_variable skew { report_clock_skew -scenes $corner -digits 1 }
        with_output_to_variable hold_skew { report_clock_skew -hold -scenes $corner -digits 1 }
        append text "==== $corner latency\n$latency\n==== $corner setup skew\n$skew\n==== $corner hold skew\n$hold_skew\n"
    }
    set out [open [env_setting REPORT_DIR]/$stage.clocks.rpt w]
    puts $out $text
    close $out
    puts $text
}

# Worst setup and hold slack and total negative slack per clock and corner
proc slack_summary {stage} {
    set out [open [env_setting REPORT_DIR]/$stage.slack.rpt w]
    puts $out [format "%-8s %-6s %10s %12s %10s %12s" clock corner setup_wns setup_tns hold_wns hold_tns]
    foreach clock [lsort [lmap clock [get_clocks *] { get_full_name $clock }]] {
        foreach corner {SS FF} {
            set figures {}
            foreach delay {max min} {
                set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                set worst 1e30
                set total 0.0
                foreach path $paths {
                    set slack [get_property $path slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} { set total [expr {$total + $slack}] }
                }
                lappend figures $worst $total
            }
            puts $out [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $clock $corner {*}$figures]
            puts [format "slack: %-8s %-3s setup %8.1f / %9.1f  hold %8.1f / %9.1f" $clock $corner {*}$figures]
        }
    }
    close $out
}
