# ===========================================================================
# corners.tcl : ddc_top slow and fast views after placement
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]
source [env_setting PNR_HOOKS]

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
    read_top_constraints $sdc_file $built
    apply_clock_wires
}

# The first timing update of a session warns once for each XOR and XNOR
# cell of the FF RVT library with a missing arc group, and notes where the
# routes close every layer. In shift, scan_en is held at the band views'
# scan_en pins, which those views, written for both modes, leave free, and
# the timer warns that the band's inner gating is unseen. Those lines pass
# and any other stops the stage.
proc read_top_constraints {{sdc_file ""} {built 1}} {
    if {$sdc_file eq ""} { set sdc_file [env_setting FLOW_SDC] }
    set ::flow_sdc 1
    set ::clock_tree_built $built
    with_output_to_variable text { read_sdc $sdc_file }
    set known {SIMPLE_RVT_FF_nldm_[0-9]+/X(N)?OR2x[12]_ASAP7_75t_R |signal layers along x or y are closed|^read .*generated-by|^\s*$}
    append known {|^\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: (u_band_[a-z0-9]+/scan_en(, |\.$))+$}
    set lines [lsearch -all -inline -not -regexp [split $text "\n"] $known]
    if {[llength $lines] > 0} {
        puts $text
        error "corners.tcl: reading the constraints gave messages"
    }
    if {$built} { set_propagated_clock [all_clocks] }
}

# The flow view leaves scan_en free without a delay, and clk_att and
# lane_clk are forwarded clocks, so their endpoints are open here and
# nowhere else. Any other line of the check stops the stage.
proc check_top_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    set text [drop_spare_clock_pins $text]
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

# The tree builder gives its upper nets a wider rule, and on the clk_fs,
# clk_att and lane_clk port nets that wire broke the M4 pin rules at the
# die edge. Port nets keep the default rule.
proc clear_port_rules {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            puts "route: default rule on port net [$net getName]"
        }
    }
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

# Early and late arrival at a data pin from the clk_fs rising edge, rise
# or fall, in ps
proc data_arrival_of {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp {\(clk_fs \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "corners.tcl: no clk_fs data arrival at $pin_name"
    }
    return [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
}

# ---------------------------------------------------------------------------
# ADC input chains
# ---------------------------------------------------------------------------

proc adc_inputs {} {
    lsort [lmap port [get_ports {adc_data0* adc_data1* adc_ovr}] { get_full_name $port }]
}

# Worst window slack of one ADC input: hold at SS and FF, setup at SS
proc adc_window_slacks {port} {
    set slacks {}
    foreach {delay corner} {min SS min FF max SS} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner \
            -group_path_count 100 -endpoint_path_count 1]
        if {[llength $paths] == 0} { error "corners.tcl: no $delay path from $port at $corner" }
        lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
    return $slacks
}

# The delay cells behind an ADC input, from the port, followed through
# every buffer that is the only load of its net
proc adc_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set cells {}
    set last ""
    while 1 {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {[string match adc_delay* [$inst getName]]} { lappend cells $inst }
        set last $inst
        set net [[output_iterm $inst] getNet]
    }
    if {$last eq ""} { error "corners.tcl: $port has no port buffer" }
    return [list $last $cells]
}

# Input pins behind the end of an ADC input's buffers
proc adc_chain_loads {port} {
    lassign [adc_chain $port] last cells
    set loads {}
    foreach iterm [[[output_iterm $last] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
    }
    return $loads
}

# Chain cells and their nets stay out of repair.
proc keep_cell {inst} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
    }
}

proc add_adc_delay {port cell} {
    set loads [adc_chain_loads $port]
    [[[ord::get_db_block] findITerm [lindex $loads 0]] getNet] setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -buffer_name adc_delay -net_name adc_delay]
    keep_cell [inst_of [get_full_name $buffer]]
}

# The last cell of the chain is taken out, its input net taking its loads.
proc remove_adc_delay {port} {
    lassign [adc_chain $port] last cells
    if {[llength $cells] == 0 || [lindex $cells end] ne $last} { return 0 }
    set feed [[$last findITerm A] getNet]
    set net [[output_iterm $last] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }]
    foreach object [list $last $feed $net] { $object setDoNotTouch 0 }
    odb::dbInst_destroy $last
    foreach iterm $loads {
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbNet_destroy $net
    $feed setDoNotTouch 1
    return 1
}
