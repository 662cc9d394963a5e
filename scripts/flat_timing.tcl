# ===========================================================================
# flat_timing.tcl : both levels timed flat at one corner and mode
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

# clk_att and lane_clk are forwarded clocks with no output delay of their
# own. Any other open endpoint fails the run.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
    if {$line in {clk_att lane_clk}} continue
    lappend open $line
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $report w]
puts $out "flat timing: mode $mode, corner $corner"
puts $out "top netlist  [setting FLAT_TOP_NETLIST]"
puts $out "band netlist [setting FLAT_BAND_NETLIST]"
puts $out "top spef     [setting FLAT_TOP_SPEF]"
puts $out "band spef    [setting FLAT_BAND_SPEF], read for each of u_band_[join $bands {, u_band_}]"

proc level_of {pin} {
    if {[regexp {^u_band_([a-z0-9]+)/} [get_full_name $pin] -> band]} { return band_$band }
    return top
}

# Every negative slack measured below fails the run at its end
set ::misses {}

proc miss_if_negative {what delay slack} {
    if {$slack < 0} {
        lappend ::misses [format "%s %s %.1f ps" $what [expr {$delay eq "min" ? "hold" : "setup"}] $slack]
    }
}

proc worst {paths} {
    set worst 1e30
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $worst $total [llength $paths]]
}

# Slack per clock
puts $out "\nslack by capture clock (ps)"
puts $out [format "%-10s %10s %12s %10s %12s %9s" clock setup_wns setup_tns hold_wns hold_tns endpoints]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    set setup [worst [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    set hold  [worst [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    if {[lindex $setup 2] == 0 && [lindex $hold 2] == 0} {
        puts $out [format "%-10s %10s %12s %10s %12s %9d" $clock none - none - 0]
        puts [format "flat: %-8s %-5s %-2s no timed endpoints" $clock $mode $corner]
        continue
    }
    puts $out [format "%-10s %10.1f %12.1f %10.1f %12.1f %9d" $clock {*}[lrange $setup 0 1] {*}[lrange $hold 0 1] [lindex $setup 2]]
    miss_if_negative "clock $clock" max [lindex $setup 0]
    miss_if_negative "clock $clock" min [lindex $hold 0]
    puts [format "flat: %-8s %-5s %-2s setup %8.1f / %9.1f  hold %8.1f / %9.1f" $clock $mode $corner \
        {*}[lrange $setup 0 1] {*}[lrange $hold 0 1]]
}

# Crossings between the sample clocks, by level of start and end
set sample_clocks [lsearch -all -inline -regexp $clocks {^clk_(fs|h|q)}]
set crossings [dict create]
foreach delay {max min} {
    foreach from $sample_clocks {
        foreach to $sample_clocks {
            set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach path $paths {
                set key [list $from [level_of [get_property $path startpoint]] $to [level_of [get_property $path endpoint]]]
                if {[lindex $key 0] eq [lindex $key 2] && [lindex $key 1] eq [lindex $key 3]} continue
                set slack [get_property $path slack]
                if {![dict exists $crossings $key $delay]} { dict set crossings $key $delay [list 1e30 0] }
                lassign [dict get $crossings $key $delay] low count
                dict set crossings $key $delay [list [expr {min($low, $slack)}] [incr count]]
                miss_if_negative "crossing [join $key { }] at [get_full_name [get_property $path endpoint]]" $delay $slack
            }
        }
    }
}
puts $out "\ncrossings between clocks or levels (ps): launch clock and level, capture clock and level"
puts $out [format "%-10s %-8s %-10s %-8s %10s %6s %10s %6s" from level to level setup n hold n]
foreach key [lsort [dict keys $crossings]] {
    set row $key
    foreach delay {max min} {
        if {[dict exists $crossings $key $delay]} {
            lassign [dict get $crossings $key $delay] low count
            lappend row [format %.1f $low] $count
        } else {
            lappend row - 0
        }
    }
    puts $out [format "%-10s %-8s %-10s %-8s %10s %6s %10s %6s" {*}$row]
}

# Multicycle paths with their reasons and the worst slack they cover
puts $out "\nmulticycle and other exceptions inside the bands, with their written reasons"
if {$mode ne "func"} { puts $out "none: shift mode times every band register on clk_fs" }
foreach entry $exceptions {
    lassign $entry band reason command
    set words [uplevel #0 [list subst $command]]
    set delay max
    set query {}
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -hold { set delay min; incr index }
            -setup { incr index }
            -start - -end {}
            -from - -to - -through { lappend query $word [lindex $words [incr index]] }
            default {}
        }
    }
    set covered [worst [find_timing_paths -path_delay $delay {*}$query -group_path_count 100000 -endpoint_path_count 1]]
    if {[lindex $covered 2] > 0} { miss_if_negative "u_band_$band exception" $delay [lindex $covered 0] }
    puts $out "u_band_$band: $command"
    puts $out [format "  reason: %s" $reason]
    puts $out [format "  %s slack of the paths it covers: %.1f ps over %d endpoints" \
        [expr {$delay eq "min" ? "hold" : "setup"}] [lindex $covered 0] [lindex $covered 2]]
}

# The ADC window, which the constraints count from clk_fs at its pin
if {$mode eq "func"} {
    set adc_inputs [get_ports {adc_data0* adc_data1* adc_ovr}]
    set setup [worst [find_timing_paths -path_delay max -from $adc_inputs -group_path_count 1000 -endpoint_path_count 1]]
    set hold  [worst [find_timing_paths -path_delay min -from $adc_inputs -group_path_count 1000 -endpoint_path_count 1]]
    puts $out "\nADC inputs against clk_fs at the pin (100 ps to 578 ps after the edge)"
    puts $out [format "  setup %.1f / %.1f ps, hold %.1f / %.1f ps over %d endpoints" \
        {*}[lrange $setup 0 1] {*}[lrange $hold 0 1] [lindex $setup 2]]
    if {[lindex $setup 2] == 0} { lappend ::misses "ADC inputs: no timed endpoints" }
    miss_if_negative "ADC inputs" max [lindex $setup 0]
    miss_if_negative "ADC inputs" min [lindex $hold 0]
    puts [format "flat: adc_pin  %-5s %-2s setup %8.1f / %9.1f  hold %8.1f / %9.1f" $mode $corner \
        {*}[lrange $setup 0 1] {*}[lrange $hold 0 1]]
}

puts $out "\nunconstrained endpoints: [llength $open]"
foreach line [lrange $open 0 19] { puts $out "  $line" }
puts $out "\nmisses, negative slack or nothing timed: [llength $::misses]"
foreach line [lrange $::misses 0 49] { puts $out "  $line" }
close $out

if {[llength $open] > 0} {
    error "flat_timing: [llength $open] unconstrained endpoints, listed in $report"
}
if {[llength $::misses] > 0} {
    foreach line [lrange $::misses 0 9] { puts "flat: miss $line" }
    error "flat_timing: [llength $::misses] misses in $mode $corner, negative slack or nothing timed, listed in $report"
}
puts "flat_timing: $mode $corner written to $report"
