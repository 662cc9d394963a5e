# ===========================================================================
# skew.tcl : ddc_top clock balance and ADC trim on extracted wires
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common reroute.tcl]

read_top_corner_views
read_db [env_setting STAGE_DIR]/5_route.odb
apply_layer_settings

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports [env_setting REPORT_DIR]
set bands   {u_band_l1 u_band_l2 u_band_l5 u_band_e6}
set corners {SS FF}

# ---------------------------------------------------------------------------
# Band insertion from the views
# ---------------------------------------------------------------------------

# The band's Liberty gives the earliest (min_clock_tree_path) and latest
# (max_clock_tree_path) register arrival behind its clk_fs pin as tables
# of the pin's slew. The latest is a clk_q register. The tables carry no
# derate, and the late derate is applied to them here as flat timing
# applies it to the band's cells.
proc band_tree_tables {corner} {
    set file ""
    foreach lib [env_setting MACRO_LIBS_$corner] {
        if {[string match [env_setting BAND_MASTER]_* [file tail $lib]]} { set file $lib }
    }
    if {$file eq ""} { error "skew.tcl: no band view among MACRO_LIBS_$corner" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk_fs")} $text]
    if {$start < 0} { error "skew.tcl: $file has no clk_fs pin" }
    set pin_text [string range $text $start [string first {pin(} $text $start+10]]
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $pin_text -> template values]} {
            error "skew.tcl: $file has no $type on clk_fs"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "skew.tcl: $file has no template $template"
        }
        dict set tables $type [list [split $index ,] [split $values ,]]
    }
    return $tables
}

proc table_at {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

foreach corner $corners { dict set tree_tables $corner [band_tree_tables $corner] }

# ---------------------------------------------------------------------------
# Measurement on extracted wires
# ---------------------------------------------------------------------------

proc extracted_timing {name} {
    set spef [env_setting STAGE_DIR]/$name.spef
    extract_parasitics -ext_model_file [env_setting KIT_RCX]
    write_spef $spef
    foreach corner $::corners { read_spef -corner $corner $spef }
    read_top_constraints
}

# Figures of one corner: each band pin with its earliest and latest band
# register, and the ranges of the top's clk_fs and clk_q sinks, SRAM
# clock pins included.
proc measure {corner} {
    set figures [dict create]
    set tables [dict get $::tree_tables $corner]
    set derate [env_setting LATE_DERATE]
    foreach band $::bands {
        set pin $band/clk_fs
        set arrival [clock_arrival_of $pin clk_fs $corner]
        set slew [get_property [get_pins $pin] slew_max]
        dict set figures pin $band $arrival
        dict set figures tree_min $band [expr {$derate * [table_at [dict get $tables min_clock_tree_path] $slew]}]
        dict set figures tree_max $band [expr {$derate * [table_at [dict get $tables max_clock_tree_path] $slew]}]
    }
    foreach clock {clk_fs clk_q} {
        set times {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {[string match u_band_* $name] || [string match u_coef_ram_* $name]} continue
            # Registers behind a mux input held off in func see no edge of the clock.
            if {[catch { clock_arrival_of $name $clock $corner } arrival]} continue
            lappend times $arrival
        }
        if {$clock eq "clk_q"} {
            foreach band $::bands {
                set sram u_coef_ram_[string range $band 7 end].u_sram/clk
                set arrival [clock_arrival_of $sram clk_q $corner]
                dict set figures sram $sram $arrival
                lappend times $arrival
            }
        }
        set times [lsort -real $times]
        dict set figures $clock [list [lindex $times 0] [lindex $times end]]
    }
    return $figures
}

# Skew across the levels that the figures give when every band pin moves
# by its shift (ps at SS, scaled by ratio at the other corner). The band's
# own spreads come from its run and scale alike.
proc cross_skew {figures shifts scale} {
    lassign [dict get $figures clk_fs] fs_low fs_high
    lassign [dict get $figures clk_q] q_low q_high
    foreach band $::bands {
        set pin [expr {[dict get $figures pin $band] + [dict get $shifts $band] * $scale}]
        set first [expr {$pin + [dict get $figures tree_min $band]}]
        set last [expr {$pin + [dict get $figures tree_max $band]}]
        set fs_low  [expr {min($fs_low, $first)}]
        set fs_high [expr {max($fs_high, $first + [env_setting BAND_FS_SKEW] * $scale)}]
        set q_low   [expr {min($q_low, $last - [env_setting BAND_Q_SKEW] * $scale)}]
        set q_high  [expr {max($q_high, $last)}]
    }
    return [list [expr {$fs_high - $fs_low}] [expr {$q_high - $q_low}]]
}

proc report_round {round measured shifts} {
    foreach corner $::corners {
        set figures [dict get $measured $corner]
        set scale [expr {$corner eq "SS" ? 1.0 : [dict get $measured ratio]}]
        lassign [cross_skew $figures $shifts $scale] fs q
        set pins [join [lmap band $::bands { format "%s %.1f" [string range $band 7 end] [dict get $figures pin $band] }] ", "]
        set srams [join [lmap {sram time} [dict get $figures sram] { format %.1f $time }] " "]
        puts [format "skew: round %d %s band pins %s; top clk_fs %.1f to %.1f, clk_q %.1f to %.1f, SRAMs %s" \
            $round $corner $pins {*}[dict get $figures clk_fs] {*}[dict get $figures clk_q] $srams]
        puts [format "skew: round %d %s estimated across the levels: clk_fs %.1f, clk_q %.1f ps" $round $corner $fs $q]
    }
}

# ---------------------------------------------------------------------------
# Delay chains
# ---------------------------------------------------------------------------

# Nets of hand-placed clock cells are clock nets kept out of repair, and
# insert_buffer refuses such a net until its flag is cleared.
proc keep_clock_cell {inst} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $net setSigType CLOCK
        $net setDoNotTouch 1
    }
}

proc add_delay {band} {
    set pin [[inst_of $band] findITerm clk_fs]
    [$pin getNet] setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell [env_setting DELAY_BUFFER] -load_pins [get_pins $band/clk_fs] \
        -buffer_name ${band}_delay -net_name ${band}_delay]
    keep_clock_cell [inst_of [get_full_name $buffer]]
}

# The chain cell next to the pin is taken out, its input net taking the pin.
proc remove_delay {band} {
    set pin [[inst_of $band] findITerm clk_fs]
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match ${band}_delay* [$driver getName]]} { return 0 }
    set feed [[$driver findITerm A] getNet]
    foreach object [list $driver $feed $net] { $object setDoNotTouch 0 }
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $feed
    $feed setDoNotTouch 1
    return 1
}

# The chain cells of a band, from the pin back to the trunk
proc band_chain {band} {
    set chain {}
    set net [[[inst_of $band] findITerm clk_fs] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match ${band}_delay* [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Signed distance of a band pin from its arrival at SS (late above zero)
proc pin_gap {band arrival} {
    return [expr {[clock_arrival_of $band/clk_fs clk_fs SS] - $arrival}]
}

# The chain cells of a band take, one cell at a time and over the whole
# chain until no cell changes, the size that brings the pin nearest its
# arrival. Their wires stay as extracted until the reroute, so the
# timer's figure for each size holds to within the pin capacitance of the
# sizes. Gives the number of cells whose size changed and the signed gap
# that is left.
proc tune_chain {band arrival} {
    set chain [band_chain $band]
    set gap [pin_gap $band $arrival]
    if {[llength $chain] == 0} { return [list 0 $gap] }
    set originals [lmap inst $chain { [$inst getMaster] getName }]
    foreach inst $chain { $inst setDoNotTouch 0 }
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach inst $chain {
            set current [[$inst getMaster] getName]
            set best [list $current $gap]
            foreach name [env_setting DELAY_SIZES] {
                if {$name eq $current} continue
                $inst swapMaster [$::db findMaster $name]
                set trial [pin_gap $band $arrival]
                if {abs($trial) < abs([lindex $best 1]) - 0.05} { set best [list $name $trial] }
            }
            $inst swapMaster [$::db findMaster [lindex $best 0]]
            if {[lindex $best 0] ne $current} { set changed 1 }
            set gap [lindex $best 1]
        }
        if {!$changed} break
    }
    foreach inst $chain { $inst setDoNotTouch 1 }
    set count 0
    foreach inst $chain original $originals {
        if {[[$inst getMaster] getName] ne $original} { incr count }
    }
    return [list $count $gap]
}

# Where no size brings a pin within the tolerance, the chain is one cell
# shorter (a late pin) or longer (an early pin) and sized again, and the
# change is kept only if the timer puts the pin at least a picosecond
# nearer; otherwise the chain is put back as it was. The new or removed
# cell's wires are those of the old nets until the reroute, and the next
# round measures the pin again on extracted wires. Gives the number of
# cells changed.
proc tune_delay {band arrival} {
    lassign [tune_chain $band $arrival] count gap
    if {abs($gap) <= [env_setting SKEW_TOLERANCE]} { return $count }
    set sizes [lmap inst [band_chain $band] { [$inst getMaster] getName }]
    if {$gap > 0} {
        if {[llength $sizes] == 0 || ![remove_delay $band]} { return $count }
        set undo { add_delay $band }
    } else {
        add_delay $band
        set undo { remove_delay $band }
    }
    lassign [tune_chain $band $arrival] moved trial
    if {abs($trial) < abs($gap) - 1.0} {
        puts [format "skew: %s chain %s one cell, pin %.1f ps from its arrival against %.1f ps" \
            $band [expr {$gap > 0 ? "shortened by" : "lengthened by"}] $trial $gap]
        return [expr {$count + $moved + 1}]
    }
    eval $undo
    foreach inst [band_chain $band] size $sizes {
        $inst setDoNotTouch 0
        $inst swapMaster [$::db findMaster $size]
        $inst setDoNotTouch 1
    }
    return $count
}

# Delay at SS of the pin-side cell of the first chain
proc chain_step {} {
    foreach band $::bands {
        set driver [[[[inst_of $band] findITerm clk_fs] getNet] getFirstOutput]
        set inst [$driver getInst]
        if {![string match ${band}_delay* [$inst getName]]} continue
        set input [clock_arrival_of [$inst getName]/A clk_fs SS]
        set output [clock_arrival_of [$inst getName]/Y clk_fs SS]
        return [expr {$output - $input}]
    }
    return [env_setting DELAY_STEP]
}

# ---------------------------------------------------------------------------
# ADC window
# ---------------------------------------------------------------------------

# Cells to add (or remove, below zero) on each ADC input's chain to centre
# its window, from the gap between setup at SS and the worse hold and
# from what the chain's last cell closes of that gap
proc adc_moves {round} {
    set moves [dict create]
    set worst {1e30 1e30 1e30}
    foreach port [adc_inputs] {
        set slacks [adc_window_slacks $port]
        set worst [lmap old $worst new $slacks { expr {min($old, $new)} }]
        lassign $slacks hold_ss hold_ff setup_ss
        lassign [adc_chain $port] last cells
        if {[llength $cells] == 0} { error "skew.tcl: $port has no delay chain" }
        set name [[lindex $cells end] getName]
        set binding [expr {$hold_ff < $hold_ss ? "FF" : "SS"}]
        set late [expr {[lindex [data_arrival_of $name/Y SS] 1] - [lindex [data_arrival_of $name/A SS] 1]}]
        set early [expr {[lindex [data_arrival_of $name/Y $binding] 0] - [lindex [data_arrival_of $name/A $binding] 0]}]
        set closure [expr {$late + $early}]
        set gap [expr {$setup_ss - min($hold_ss, $hold_ff)}]
        dict set moves $port [expr {round($gap / $closure)}]
    }
    puts [format "skew: round %d ADC window worst hold %.1f ps at SS and %.1f ps at FF, setup %.1f ps at SS, chain moves %s" \
        $round {*}$worst [lsort -unique [dict values $moves]]]
    return $moves
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# Each round measures the extracted arrivals at SS and FF, picks the
# common band pin arrival at SS that gives the least skew across the
# levels at both corners, and adds or removes chain cells to reach it.
# Once every pin lies within half a chain cell, the cells of each chain
# are resized, and a chain whose sizes cannot bring its pin within
# SKEW_TOLERANCE is made one cell shorter or longer. The rounds stop once every pin lies within
# SKEW_TOLERANCE of that arrival, when no size brings a pin nearer, or
# after SKEW_ROUNDS rounds of rerouting.
set target [env_setting CROSS_SKEW_TARGET]
set rounds [env_setting SKEW_ROUNDS]
set zero [dict create {*}[concat {*}[lmap band $bands { list $band 0.0 }]]]
for {set round 0} {1} {incr round} {
    extracted_timing 5_skew_round$round
    set measured [dict create]
    foreach corner $corners { dict set measured $corner [measure $corner] }
    # A shift at SS moves a pin at FF by the ratio of E6's arrivals.
    dict set measured ratio [expr {[dict get $measured FF pin u_band_e6] / [dict get $measured SS pin u_band_e6]}]
    report_round $round $measured $zero

    set step [chain_step]
    set pins [lmap band $bands { dict get $measured SS pin $band }]
    set best ""
    for {set arrival [expr {[tcl::mathfunc::min {*}$pins] - 50}]} \
            {$arrival <= [tcl::mathfunc::max {*}$pins] + 150} {set arrival [expr {$arrival + 1.0}]} {
        set shifts [dict create]
        foreach band $bands { dict set shifts $band [expr {$arrival - [dict get $measured SS pin $band]}] }
        set worst 0.0
        foreach corner $corners {
            set scale [expr {$corner eq "SS" ? 1.0 : [dict get $measured ratio]}]
            set worst [tcl::mathfunc::max $worst {*}[cross_skew [dict get $measured $corner] $shifts $scale]]
        }
        if {$best eq "" || $worst < [lindex $best 1]} { set best [list $arrival $worst] }
    }
    lassign $best arrival worst
    set moves [dict create]
    foreach band $bands {
        dict set moves $band [expr {round(($arrival - [dict get $measured SS pin $band]) / $step)}]
    }
    puts [format "skew: round %d band pins to %.1f ps at SS, estimated %.1f ps across the levels, cell step %.1f ps, moves %s" \
        $round $arrival $worst $step [dict values $moves]]

    set trims [adc_moves $round]
    set coarse [expr {[lsort -unique [dict values $moves]] ne {0}}]
    set trimmed [expr {[lsort -unique [dict values $trims]] ne {0}}]
    set tolerance [env_setting SKEW_TOLERANCE]
    set off [lmap band $bands { expr {abs([dict get $measured SS pin $band] - $arrival) > $tolerance} }]
    if {!$coarse && !$trimmed && 1 ni $off} {
        puts "skew: every band pin within $tolerance ps of its arrival and every ADC window centred after $round rounds"
        break
    }
    if {$round >= $rounds} {
        puts "skew: stopped after $rounds rounds with moves [dict values $moves] left"
        break
    }

    set before [placement_state]
    global_route -start_incremental
    set tuned 0
    dict for {band count} $moves {
        for {set i 0} {$i < $count} {incr i} { add_delay $band }
        for {set i 0} {$i > $count} {incr i -1} {
            if {![remove_delay $band]} { puts "skew: $band has no chain cell left to remove"; break }
        }
        if {!$coarse} { incr tuned [tune_delay $band $arrival] }
    }
    dict for {port count} $trims {
        for {set i 0} {$i < $count} {incr i} { add_adc_delay $port [env_setting ADC_DELAY_CELL] }
        for {set i 0} {$i > $count} {incr i -1} {
            if {![remove_adc_delay $port]} { error "skew.tcl: $port has no chain cell left to remove" }
        }
    }
    if {!$coarse && !$trimmed && $tuned == 0} {
        global_route -end_incremental
        puts "skew: no size or length of the chains brings the band pins nearer after $round rounds"
        break
    }
    if {!$coarse} { puts "skew: round $round resizes $tuned chain cells" }
    detailed_placement

    # Removing a chain cell hands the band pin to a net whose cells all
    # stay in place, so the clk_fs nets of the bands are named as well.
    set clock_nets [lmap band $bands { [[[inst_of $band] findITerm clk_fs] getNet] getName }]
    reroute_changed_nets $before $reports/5_skew.congestion.rpt $reports/5_skew.drc.rpt "after round $round" $clock_nets
}

foreach corner $corners {
    set figures [dict get $measured $corner]
    set scale [expr {$corner eq "SS" ? 1.0 : [dict get $measured ratio]}]
    lassign [cross_skew $figures $zero $scale] fs q
    set result [expr {$fs <= $target && $q <= $target ? "within" : "over"}]
    puts [format "skew: %s estimated clk_fs %.1f ps and clk_q %.1f ps across the levels, %s %d ps" \
        $corner $fs $q $result $target]
}

global_connect
check_placement -verbose
save_stage 5_skew
slack_summary 5_skew
