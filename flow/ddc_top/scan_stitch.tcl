# ===========================================================================
# scan_stitch.tcl : top flops into chains 0 to 9 by location
# ===========================================================================

set sample_chain [env_setting SCAN_SAMPLE_CHAIN]
set head_flops   [env_setting SCAN_BAND_HEAD]
set cfg_chain    [env_setting SCAN_CFG_CHAIN]
set scan_cell    [env_setting SCAN_CELL]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A driver whose outputs are all open goes, and so in turn do the buffers
# and tie cells that fed only it.
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        foreach driver $drivers {
            set master [[$driver getMaster] getName]
            if {[string match "TIE*" $master] || [string match "BUF*" $master]} { remove_unloaded $driver }
        }
    }
}

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------

# Chain 8 holds the clk_fs flops and then the clk_q flops, chain 9 the
# clk_cfg flops, so that no step leaves a functional clock domain but the
# one from clk_fs into clk_q, which is synchronous. The timer also finds
# clk_fs on some clk_q and clk_cfg flops, through the test bypass of their
# clock mux, so those two clocks take precedence.
set domain_of {}
foreach inst [all_registers -clock clk_fs] { dict set domain_of [get_full_name $inst] fs }
foreach {clock domain} {clk_q q clk_cfg cfg} {
    foreach inst [all_registers -clock $clock] {
        set name [get_full_name $inst]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne "fs"} {
            error "scan_stitch.tcl: $name is on clk_q and clk_cfg"
        }
        dict set domain_of $name $domain
    }
}

# Inside a domain the walk takes lanes of ten rows, west to east and back
# from the south.
set lane [expr {round(10 * 0.27 * $dbu)}]
set members {fs {} q {} cfg {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    if {[string match "[env_setting SPARE_PREFIX]*" [$inst getName]]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![dict exists $domain_of $plain]} { error "scan_stitch.tcl: $plain has no clk_fs, clk_q or clk_cfg clock" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $lane}]
    dict lappend members [dict get $domain_of $plain] [list $row [expr {$row % 2 ? -$x : $x}] $name $inst $x $y]
}
dict for {domain flops} $members {
    dict set members $domain [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]]
}

# The clk_q walk starts at the end nearer the last clk_fs flop, to keep
# the one step between the domains short.
set sample_flops [dict get $members fs]
set q_flops [dict get $members q]
if {[llength $sample_flops] && [llength $q_flops]} {
    lassign [lrange [lindex $sample_flops end] 4 5] x0 y0
    lassign [lrange [lindex $q_flops 0] 4 5] x1 y1
    lassign [lrange [lindex $q_flops end] 4 5] x2 y2
    if {abs($x2 - $x0) + abs($y2 - $y0) < abs($x1 - $x0) + abs($y1 - $y0)} { set q_flops [lreverse $q_flops] }
}

# Band heads: where SCAN_BAND_HEAD is above 0, each band chain k (0 to 7)
# starts with that many top clk_fs flops, the ones nearest the band's
# scan_in pin, walked from the farthest to the pin. They are taken out of
# chain 8 so that the band chains and chain 8 stay within 10% of each
# other. The count is even, so each chain keeps its polarity.
set heads [dict create]
if {$head_flops > 0} {
    if {$head_flops % 2} { error "scan_stitch.tcl: SCAN_BAND_HEAD must be even" }
    foreach band {l1 l2 l5 e6} index {0 1 2 3} {
        set band_inst [$block findInst u_band_$band]
        if {$band_inst eq "NULL"} { error "scan_stitch.tcl: no band u_band_$band" }
        foreach bit {0 1} {
            set chain [expr {2 * $index + $bit}]
            set pin [$band_inst findITerm "scan_in\[$bit\]"]
            if {$pin eq "NULL"} { error "scan_stitch.tcl: u_band_$band has no scan_in\[$bit\]" }
            set pin_box [$pin getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set ranked [lsort -integer -index 0 [lmap flop $sample_flops {
                list [expr {abs([lindex $flop 4] - $pin_x) + abs([lindex $flop 5] - $pin_y)}] $flop
            }]]
            if {[llength $ranked] < $head_flops} { error "scan_stitch.tcl: too few clk_fs flops for the band heads" }
            set taken [lmap entry [lrange $ranked 0 [expr {$head_flops - 1}]] { lindex $entry 1 }]
            set taken_names [lmap flop $taken { lindex $flop 2 }]
            set sample_flops [lmap flop $sample_flops {
                if {[lindex $flop 2] in $taken_names} continue
                set flop
            }]
            dict set heads $chain [list $pin [lreverse $taken]]
        }
    }
}

set chains [dict create $sample_chain [concat $sample_flops $q_flops] $cfg_chain [dict get $members cfg]]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set test_net [port_net test_mode]
set order [open [env_setting STAGE_DIR]/scan_order.txt w]
dict for {chain flops} $chains {
    if {![llength $flops]} { error "scan_stitch.tcl: chain $chain has no flops" }

    # A synchronizer's first stage never ends a chain.
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [string match "*stage1*" [lindex $flops $last 2]]} {
        set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
        incr last -1
    }
    if {[string match "*stage1*" [lindex $flops end 2]]} { error "scan_stitch.tcl: chain $chain ends on a synchronizer" }

    set source_net [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 3]
        [$inst findITerm SI] connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        puts $order "$chain [$inst getName]"
    }

    # The RTL ties scan_out[8] and [9] low, through buffers that may share
    # one tie cell. Those cells go once nothing else uses them, and an AND
    # with test_mode keeps the pin low in func as for the band chains.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL"} { error "scan_stitch.tcl: no port scan_out\[$chain\]" }
    set out_net [$out_bterm getNet]
    if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 1} {
        $out_bterm disconnect
        set out_net NULL
    }
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $out_bterm connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
    }

    set last_box [[lindex $flops end 3] getBBox]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $test_net
    [$gate findITerm B] connect $source_net
    [$gate findITerm Y] connect $out_net

    set length [llength $flops]
    puts [format "scan: chain %d of %d flops, %s at scan_out, from %s to %s" $chain $length \
        [expr {$length % 2 ? "inverted" : "true"}] [lindex $flops 0 2] [lindex $flops end 2]]
}

# Each band head runs from scan_in[k] to the band's scan_in pin, which the
# RTL joins straight to the port.
dict for {chain head} $heads {
    lassign $head pin flops
    set source_net [port_net "scan_in\[$chain\]"]
    if {[$pin getNet] ne $source_net} { error "scan_stitch.tcl: scan_in\[$chain\] does not reach its band" }
    $pin disconnect
    foreach flop $flops {
        set inst [lindex $flop 3]
        [$inst findITerm SI] connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        puts $order "$chain [$inst getName]"
    }
    $pin connect $source_net
    puts [format "scan: chain %d begins with %d top clk_fs flops, from %s to %s" $chain [llength $flops] \
        [lindex $flops 0 2] [lindex $flops end 2]]
}
close $order
