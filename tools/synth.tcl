# ===========================================================================
# synth.tcl : gatesyn script for any level of the chip
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings from the make include
# ---------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top        [setting SYN_TOP]
set rtl_files  [setting SYN_RTL]
set sdc_file   [setting SYN_SDC]
set libs       [setting SYN_LIBS]
set out_dir    [setting SYN_OUT]
set threads    [setting SYN_THREADS 1]
set blackboxes [setting SYN_BLACKBOX none]
set params     [setting SYN_PARAMS none]
set sdc_dir    [setting SYN_SDC_DIR none]
set dont_use   [setting SYN_DONT_USE none]
set keep_cells [setting SYN_KEEP_CELLS none]

file mkdir $out_dir $out_dir/stages
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first file sets the time unit, so macro views come last in SYN_LIBS.
foreach lib $libs { read_liberty $lib }
if {$dont_use ne "none"} { set_dont_use $dont_use }

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers pair by name and keep their polarity, so that the equivalence
# check and the sign-off register check can follow every flop of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Read and link
# ---------------------------------------------------------------------------

set read_options [list -top $top]
if {$params ne "none"} {
    foreach param $params { lappend read_options -parameter $param }
}
if {$blackboxes ne "none"} {
    foreach box $blackboxes { lappend read_options -blackbox $box }
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top

# Always-open clock gates and the clock mux cells would be swept or merged
# otherwise, and the generated clocks are defined on the mux outputs.
if {$keep_cells ne "none"} {
    set kept {}
    foreach pattern $keep_cells {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] { lappend kept $cell }
    }
    if {[llength $kept] == 0} { error "synth.tcl: no instance of $keep_cells to keep" }
    set_dont_touch $kept
    puts "synth.tcl: dont_touch on [llength $kept] instantiated cells"
}

if {$sdc_dir ne "none"} {
    read_sdc -read_dir $sdc_dir $sdc_file
} else {
    read_sdc $sdc_file
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt

set flops  0
set gates  0
set logic  0
set macros 0
set area   0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref in $blackboxes} {
        incr macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match "DFF*" $ref] || [string match "SDF*" $ref]} {
        incr flops
    } elseif {[string match "ICG*" $ref]} {
        incr gates
    } else {
        incr logic
    }
}
set summary [open $out_dir/cells.rpt w]
puts $summary [format "%-12s %s" top $top]
puts $summary [format "%-12s %d" logic $logic]
puts $summary [format "%-12s %d" flops $flops]
puts $summary [format "%-12s %d" clock_gates $gates]
puts $summary [format "%-12s %d" blackboxes $macros]
puts $summary [format "%-12s %.3f" area_um2 $area]
close $summary

write_netlist $out_dir/netlist.v
