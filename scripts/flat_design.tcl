# ===========================================================================
# flat_design.tcl : both levels linked with parasitics and clocks
# ===========================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: $name is not set" }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} { error "flat_timing: cannot read $file" }
    return $file
}

set corner  [setting FLAT_CORNER]
set mode    [setting FLAT_MODE]
set bands   {l1 l2 l5 e6}
set report  [setting FLAT_REPORT]
set_thread_count [setting THREADS]

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

foreach lib [setting FLAT_LIBS] { read_liberty [readable $lib] }
read_verilog [readable [setting FLAT_BAND_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design [setting FLAT_TOP_NAME]

foreach band $bands {
    if {[get_cells -quiet u_band_$band] eq ""} { error "flat_timing: no instance u_band_$band" }
    if {[get_cells -quiet u_band_$band/*] eq ""} { error "flat_timing: u_band_$band is linked as a black box" }
}

# A SPEF that names nets the netlist lacks is a wrong file, not a warning.
proc read_parasitics {file args} {
    with_output_to_variable text { read_spef {*}$args [readable $file] }
    if {[regexp -line {^.*(Error|ERROR|not found).*$} $text line]} {
        puts $text
        error "flat_timing: $file: $line"
    }
}
foreach band $bands { read_parasitics [setting FLAT_BAND_SPEF] -path u_band_$band }
read_parasitics [setting FLAT_TOP_SPEF]

# ---------------------------------------------------------------------------
# Clocks and constraints of both levels
# ---------------------------------------------------------------------------

# In func each band holds its own clk_h and clk_q, named by band here.
# In shift every band register takes clk_fs through its bypass. Port
# budgets count from the mean over both levels' registers here, and from
# the top's registers alone in sign-off.
proc band_clock_name {name band} {
    if {$name in {clk_h clk_q}} { return ${name}_$band }
    return $name
}

if {$mode eq "func"} {
    foreach band $bands {
        set clocks u_band_$band/u_band_clocks
        create_generated_clock -name clk_h_$band -source [get_ports clk_fs] -edges {1 3 5} \
            [get_pins $clocks.u_clock_mux_h.u_mux/Y]
        create_generated_clock -name clk_q_$band -source [get_ports clk_fs] -edges {1 5 9} \
            [get_pins $clocks.u_clock_mux_q.u_mux/Y]
        set_disable_timing -from B1 -to Y [get_cells "$clocks.u_clock_mux_h.u_mux $clocks.u_clock_mux_q.u_mux"]
        set_clock_uncertainty -setup 53 [get_clocks clk_h_$band]
        set_clock_uncertainty -setup 107 [get_clocks clk_q_$band]
        set_clock_uncertainty -hold 8 [get_clocks "clk_h_$band clk_q_$band"]
    }
}

# The band clocks come first, so that the top's port budgets, which count
# from the mean register arrival, see every band register on its own clock.
set ::flat_timing 1
set ::clock_tree_built 1
read_sdc [readable [setting FLAT_TOP_SDC]]
set_propagated_clock [all_clocks]

# The band's own exceptions, each with the comment above it as its reason.
# Only unindented commands are taken, so the flow-only ones stay out.
proc band_exceptions {file} {
    set text [string map [list "\\\n" " "] [read [open [readable $file]]]]
    set found {}
    set reason {}
    foreach line [split $text "\n"] {
        if {[regexp {^#\s?(.*)$} $line -> words]} {
            if {![regexp {^[-=]+$} $words]} { lappend reason $words }
            continue
        }
        if {[regexp {^(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\s} $line]} {
            lappend found [list [join $reason " "] [regsub -all {\s+} $line " "]]
            continue
        }
        set reason {}
    }
    return $found
}

proc band_cells {patterns} {
    get_cells [lmap pattern $patterns { string cat $::band_prefix/ $pattern }]
}
proc band_clocks {names} {
    get_clocks [lmap name $names { band_clock_name $name $::band_suffix }]
}

set exceptions {}
if {$mode eq "func"} {
    foreach {reason command} [concat {*}[band_exceptions [setting FLAT_BAND_SDC]]] {
        foreach band $bands {
            set ::band_prefix u_band_$band
            set ::band_suffix $band
            set local [string map {get_cells band_cells get_clocks band_clocks} $command]
            if {[catch { uplevel #0 $local } message]} { error "flat_timing: $local: $message" }
            lappend exceptions [list $band $reason $local]
        }
    }
}

# A bad input for the check's own test
if {[info exists ::env(FLAT_CASE)]} { source [readable $::env(FLAT_CASE)] }

