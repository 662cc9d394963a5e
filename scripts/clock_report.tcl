# ===========================================================================
# clock_report.tcl : skew and insertion of both levels at one corner
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Limits (ps). clk_cfg has no insertion limit.
set level_skew_limit  80
set cross_skew_limit  100
set insertion_limits  {clk_fs 595 clk_h 714 clk_q 714}

# ---------------------------------------------------------------------------
# Sinks by domain and level
# ---------------------------------------------------------------------------

# Late arrival of the clock's rising edge at a clock pin, which counts
# from the clock's own pin: clk_fs for every clock but clk_cfg.
proc arrival_at {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return $late
}

# The timer lists a register under every clock that may reach it, so the
# clk_cfg registers are also listed under clk_fs, whose bypass input is
# held off in func. Each register is counted under the clock whose rising
# edge reaches its pin, and one that no clock reaches is a miss.
set reached [dict create]
set listed [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {![regexp {^clk_(fs|h|q|cfg)} $clock]} continue
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        dict set listed $name $clock
        set arrival [arrival_at $pin $clock]
        if {$arrival ne ""} { dict lappend reached $name [list $clock $arrival] }
    }
}

set sinks [dict create]
set unreached {}
set shared {}
set register_count [dict create]
foreach name [lsort [dict keys $listed]] {
    if {![dict exists $reached $name]} {
        lappend unreached "[dict get $listed $name] $name"
        continue
    }
    set clocks [dict get $reached $name]
    if {[llength $clocks] > 1} { lappend shared "[join [lmap entry $clocks { lindex $entry 0 }] ,] $name" }
    lassign [lindex $clocks 0] clock arrival
    set level top
    regexp {^u_band_([a-z0-9]+)/} $name -> level
    set domain [regsub {_(l1|l2|l5|e6)$} $clock ""]
    dict lappend sinks [list $domain $level] [list $name $arrival]
    dict incr register_count $clock
}
foreach band $bands {
    set pin [get_pins u_coef_ram_$band.u_sram/clk]
    set arrival [arrival_at $pin clk_q]
    if {$arrival eq ""} { error "clock_report: no clk_q arrival at [get_full_name $pin]" }
    dict lappend sinks {clk_q top} [list [get_full_name $pin] $arrival]
}
if {[dict size $sinks] == 0} { error "clock_report: no clock sinks found" }

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $report w]
set misses {}
puts $out "clock report: corner $corner, mode $mode, late arrival from the clock's own pin, derates included, no CRPR"

proc spread {entries} {
    set times [lsort -real [lmap entry $entries { lindex $entry 1 }]]
    return [list [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
}

puts $out "\nby domain and level (ps)"
puts $out [format "%-8s %-6s %7s %9s %9s %8s %8s %s" domain level sinks earliest latest skew limit result]
set domains [lsort -unique [lmap key [dict keys $sinks] { lindex $key 0 }]]
foreach key [lsort [dict keys $sinks]] {
    lassign $key domain level
    lassign [spread [dict get $sinks $key]] low high skew count
    set limit $level_skew_limit
    set result [expr {$skew <= $limit ? "ok" : "MISS"}]
    if {[dict exists $insertion_limits $domain] && $high > [dict get $insertion_limits $domain]} {
        set result "MISS insertion over [dict get $insertion_limits $domain]"
    }
    if {$result ne "ok"} { lappend misses "$domain $level: $result" }
    puts $out [format "%-8s %-6s %7d %9.1f %9.1f %8.1f %8s %s" $domain $level $count $low $high $skew $limit $result]
}

# Registers behind a register clock gate (u_cg_*) and the free ones,
# apart, with their mean arrival
# The gate that drives a clock pin's net, or nothing
proc gate_of_pin {name} {
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output" && [string match *u_cg_*/GCLK [get_full_name $pin]]} {
            return [get_full_name [get_property $pin instance]]
        }
    }
    return ""
}

proc gated_pin {name} {
    return [expr {[gate_of_pin $name] ne ""}]
}

puts $out "\ngated and free sinks by domain and level (ps)"
puts $out [format "%-8s %-6s %-6s %7s %9s %9s %9s %8s" domain level sinks count earliest latest mean skew]
set gated_total 0
foreach key [lsort [dict keys $sinks]] {
    lassign $key domain level
    set groups [dict create gated {} free {}]
    foreach entry [dict get $sinks $key] {
        set kind [expr {[string match */clk [lindex $entry 0]] || ![gated_pin [lindex $entry 0]] ? "free" : "gated"}]
        dict lappend groups $kind $entry
    }
    foreach kind {gated free} {
        set entries [dict get $groups $kind]
        if {[llength $entries] == 0} continue
        lassign [spread $entries] low high skew count
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count}]
        if {$kind eq "gated"} { incr gated_total $count }
        puts $out [format "%-8s %-6s %-6s %7d %9.1f %9.1f %9.1f %8.1f" $domain $level $kind $count $low $high $mean $skew]
    }
}
puts $out "registers behind a register clock gate: $gated_total"

# Each gate's registers against the free registers of its clock and level
puts $out "\nregisters of each gate against the free mean of its domain and level (ps)"
puts $out [format "%-8s %-6s %-56s %5s %9s %9s %9s %8s" domain level gate sinks earliest latest mean "to free"]
foreach key [lsort [dict keys $sinks]] {
    lassign $key domain level
    set by_gate [dict create]
    set free {}
    foreach entry [dict get $sinks $key] {
        set gate [expr {[string match */clk [lindex $entry 0]] ? "" : [gate_of_pin [lindex $entry 0]]}]
        if {$gate eq ""} { lappend free [lindex $entry 1] } else { dict lappend by_gate $gate $entry }
    }
    if {[dict size $by_gate] == 0} continue
    set free_mean [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0.0}]
    foreach gate [lsort [dict keys $by_gate]] {
        set entries [dict get $by_gate $gate]
        lassign [spread $entries] low high skew count
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count}]
        regsub {^u_band_[a-z0-9]+/} $gate "" short
        puts $out [format "%-8s %-6s %-56s %5d %9.1f %9.1f %9.1f %+8.1f" $domain $level $short $count $low $high \
            $mean [expr {$mean - $free_mean}]]
    }
}

# Across the levels: clk_fs of the top and every band, clk_h of the bands,
# clk_q of the top, its SRAMs and every band. clk_cfg is the top's alone.
puts $out "\nacross the levels (ps)"
puts $out [format "%-8s %-24s %7s %9s %9s %8s %8s %s" domain levels sinks earliest latest skew limit result]
foreach domain $domains {
    set entries {}
    set levels {}
    dict for {key list} $sinks {
        if {[lindex $key 0] ne $domain} continue
        lappend levels [lindex $key 1]
        lappend entries {*}$list
    }
    if {[llength $levels] < 2} continue
    lassign [spread $entries] low high skew count
    set result [expr {$skew <= $cross_skew_limit ? "ok" : "MISS"}]
    if {$result ne "ok"} { lappend misses "$domain across levels: skew [format %.1f $skew]" }
    puts $out [format "%-8s %-24s %7d %9.1f %9.1f %8.1f %8d %s" $domain [join [lsort $levels] ,] $count $low $high $skew $cross_skew_limit $result]
}

# Top clk_q against each band's clk_q
puts $out "\ntop clk_q against each band's clk_q (ps)"
foreach band $bands {
    if {![dict exists $sinks [list clk_q top]] || ![dict exists $sinks [list clk_q $band]]} {
        puts $out "$band: no clk_q sinks"
        lappend misses "clk_q top to $band: no sinks"
        continue
    }
    lassign [spread [concat [dict get $sinks [list clk_q top]] [dict get $sinks [list clk_q $band]]]] low high skew count
    set result [expr {$skew <= $cross_skew_limit ? "ok" : "MISS"}]
    if {$result ne "ok"} { lappend misses "clk_q top to $band: skew [format %.1f $skew]" }
    puts $out [format "top and %-4s %7d sinks %9.1f %9.1f %8.1f %8d %s" $band $count $low $high $skew $cross_skew_limit $result]
}

# The latest sinks of each domain, for the record
puts $out "\nlatest sink of each domain"
foreach domain $domains {
    set entries {}
    dict for {key list} $sinks { if {[lindex $key 0] eq $domain} { lappend entries {*}$list } }
    set last [lindex [lsort -real -index 1 $entries] end]
    puts $out [format "%-8s %9.1f %s" $domain [lindex $last 1] [lindex $last 0]]
}

puts $out "\nregisters by the clock that reaches them in func"
foreach clock [lsort [dict keys $register_count]] {
    puts $out [format "%-10s %7d" $clock [dict get $register_count $clock]]
}

puts $out "\nregisters that no clock reaches in func: [llength $unreached]"
foreach entry [lrange $unreached 0 4] { puts $out "  $entry" }
if {[llength $unreached] > 0} { lappend misses "[llength $unreached] registers reached by no clock" }

puts $out "\nregisters that two clocks reach in func: [llength $shared]"
foreach entry [lrange $shared 0 4] { puts $out "  $entry" }
if {[llength $shared] > 0} { lappend misses "[llength $shared] registers reached by two clocks" }

puts $out "\nmisses: [llength $misses]"
foreach miss $misses { puts $out "  $miss" }
close $out

if {[llength $misses] > 0} {
    foreach miss $misses { puts "clock_report: miss $miss" }
    error "clock_report: [llength $misses] limits missed, listed in $report"
}
puts "clock_report: $corner written to $report"
