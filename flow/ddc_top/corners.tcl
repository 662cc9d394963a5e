# ===========================================================================
# corners.tcl : ddc_top slow and fast views after placement
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]

# Kit, SRAM and band views at SS and FF. The band's Liberty is its own
# view of each corner, written one corner a session.
proc read_top_corner_views {} {
    define_corners SS FF
    foreach lib [concat [env_setting LIBS_SS] [env_setting MACRO_LIBS_SS]] { read_liberty -corner SS $lib }
    foreach lib [concat [env_setting LIBS_FF] [env_setting MACRO_LIBS_FF]] { read_liberty -corner FF $lib }
}

# Ahead of the tree the constraints are read as at placement, and behind
# it with the port budgets on the built tree.
proc load_top_stage {odb_file {built 1} {sdc_file ""}} {
    read_top_corner_views
    read_db $odb_file
    apply_layer_settings
    if {$built} {
        read_top_constraints $sdc_file
    } else {
        read_constraints
    }
    apply_clock_wires
}

# In this flow view scan_en is free, so the chain's two steps between
# clk_cfg and the other clocks look like crossings. They carry data only
# in shift, where every flop runs on clk_fs and the shift mode times them,
# so they are left out here as at placement.
proc read_top_constraints {{sdc_file ""}} {
    set ::flow_sdc 1
    read_constraints_checked $sdc_file
    set cfg_registers [all_registers -clock clk_cfg -cells]
    set other_registers [all_registers -clock {clk_fs clk_q} -cells]
    set cfg_scan [get_pins -of_objects $cfg_registers -filter "name == SI"]
    set other_scan [get_pins -of_objects $other_registers -filter "name == SI"]
    # Chain steps into clk_cfg: shift data only
    set_false_path -from [get_clocks {clk_fs clk_q}] -through $cfg_scan -to [get_clocks clk_cfg]
    # Chain steps out of clk_cfg: shift data only
    set_false_path -from [get_clocks clk_cfg] -through $other_scan -to [get_clocks {clk_fs clk_q}]
}

# The flow view leaves scan_en free without a delay, and clk_att and
# lane_clk are forwarded clocks, so their endpoints are open here and
# nowhere else. Any other line of the check stops the stage.
proc check_top_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    set open {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (are|is) [0-9]+ (unconstrained endpoints?|output ports? missing set_output_delay|input ports? missing set_input_delay)\.$} $line]} continue
        if {[string match */SE $line] || $line in {clk_att lane_clk scan_en}} continue
        lappend open $line
    }
    if {[llength $open] > 0} {
        puts [join $open "\n"]
        error "corners.tcl: the constraints leave [llength $open] paths open"
    }
    puts "checks: constraints cover every endpoint but scan_en and the forwarded clocks"
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "corners.tcl: no instance $name" }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "corners.tcl: [$inst getName] has no output"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival_of {pin_name clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "corners.tcl: no $clock arrival at $pin_name"
    }
    return $late
}

# Mean late arrival at the rising-edge register clock pins of a clock
proc mean_register_arrival {clock corner {skip {}}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_name [get_property $pin instance]] in $skip} continue
        set total [expr {$total + [clock_arrival_of [get_full_name $pin] $clock $corner]}]
        incr count
    }
    if {$count == 0} { error "corners.tcl: $clock has no registers" }
    return [expr {$total / $count}]
}
