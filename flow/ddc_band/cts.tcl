# ===========================================================================
# cts.tcl : clock trees, constraints on the tree, setup and hold repair
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]

load_stage_corners [env_setting STAGE_DIR]/6_place.odb

set block [ord::get_db_block]

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "cts.tcl: no instance $name" }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "cts.tcl: [$inst getName] has no output"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival_of {pin_name clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts.tcl: no $clock arrival at $pin_name"
    }
    return $late
}

proc clock_arrival {pin_name corner} {
    return [clock_arrival_of $pin_name clk_fs $corner]
}

# ---------------------------------------------------------------------------
# Divider outputs
# ---------------------------------------------------------------------------

# Placement hung each clock mux input on the divider bit's data net, behind
# up to four inverters that also drive the counter logic. The mux input is
# moved to the flop's own output, with the data loads behind one buffer, so
# the divided clocks leave the divider by the shortest way. The divider
# flop itself becomes the strongest SLVT scan flop. The new buffer and net
# get plain names, because a net named after a flop ('$' and brackets)
# comes out of extraction as a SPEF name that the timer cannot read.
foreach mux_name [env_setting DIVIDER_MUXES] {
    set mux  [inst_of $mux_name]
    set func [$mux findITerm A1]
    set net  [$func getNet]
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "cts.tcl: $mux_name/A1 has no driver" }
        set cell [[$driver getInst] getMaster]
        if {[$cell isSequential]} break
        set name [$cell getName]
        if {[string match INV* $name]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $name]} {
            error "cts.tcl: $mux_name/A1 is driven through $name"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inverted} { error "cts.tcl: $mux_name/A1 is the divider output inverted" }
    set flop [$driver getInst]
    $flop swapMaster [[ord::get_db] findMaster [env_setting DIVIDER_FLOP]]

    $func disconnect
    set others [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        pin_name $iterm
    }]
    $func connect $net
    if {[llength $others] > 0} {
        insert_buffer -buffer_cell [env_setting DIVIDER_DATA_BUFFER] -load_pins [get_pins $others] \
            -buffer_name divider_data -net_name divider_data
    }
    puts "divider: $mux_name/A1 on [$flop getName], [llength $others] data loads behind a buffer"
}

# ---------------------------------------------------------------------------
# Output port buffers
# ---------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches, and the scan output
# gates still drive their ports. The new buffers are kept out of repair.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [insert_buffer -buffer_cell [env_setting PORT_BUFFER] -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    puts "ports: [$bterm getName] buffered"
}
detailed_placement

# ---------------------------------------------------------------------------
# Register clock gates
# ---------------------------------------------------------------------------

place_gates_at_centroids
size_gates
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

apply_clock_wires
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list [env_setting CLOCK_BUFFERS] \
    -root_buf [env_setting CLOCK_ROOT_BUFFER] \
    -sink_clustering_size [env_setting CLOCK_CLUSTER_SIZE] \
    -max_skew [env_setting CLOCK_MAX_SKEW]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Divider taps
# ---------------------------------------------------------------------------

# Nets of the clk_fs tree with the late arrival at their driver
proc tree_taps {corner} {
    set taps {}
    set queue [list [[[ord::get_db_block] findBTerm clk_fs] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        set arrival [expr {$driver eq "NULL" ? 0.0 : [clock_arrival [pin_name $driver] $corner]}]
        lappend taps [list $net $arrival]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni [env_setting CLOCK_BUFFERS]} continue
            lappend queue [[output_iterm $inst] getNet]
        }
    }
    return $taps
}

proc nearest_tap {taps target} {
    set best ""
    set gap 1e30
    foreach tap $taps {
        lassign $tap net arrival
        if {abs($arrival - $target) < $gap} {
            set gap [expr {abs($arrival - $target)}]
            set best $tap
        }
    }
    return $best
}

proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The divider flops take clk_fs from the tree level nearest DIVIDER_LEAD
# ahead of the mean register arrival, which keeps them within the clk_fs
# skew of the band and brings the divided trees close to the clk_fs leaves.
set corner [env_setting TAP_CORNER]
set dividers {}
foreach mux_name [env_setting DIVIDER_MUXES] {
    set driver [[[inst_of $mux_name] findITerm A1] getNet]
    lappend dividers [[$driver getFirstOutput] getInst]
}
set divider_names [lmap flop $dividers { $flop getName }]

set total 0.0
set count 0
foreach pin [all_registers -clock clk_fs -rise_clock clk_fs -edge_triggered -clock_pins] {
    if {[get_name [get_property $pin instance]] in $divider_names} continue
    set total [expr {$total + [clock_arrival [get_full_name $pin] $corner]}]
    incr count
}
set mean [expr {$total / $count}]
set taps [tree_taps $corner]

lassign [nearest_tap $taps [expr {$mean - [env_setting DIVIDER_LEAD]}]] divider_net divider_arrival
foreach flop $dividers {
    move_clock_pin [$flop findITerm CLK] $divider_net
}
estimate_parasitics -placement
puts [format "divider: flops on %s, %.1f ps against a mean clk_fs register arrival of %.1f ps" \
    [$divider_net getName] $divider_arrival $mean]

# In shift mode each divided tree hangs on its mux's bypass input. That
# input takes the tap that brings the tree's registers nearest the mean
# clk_fs register arrival, so shift paths between the trees need little
# hold padding. Func does not see these inputs.
foreach mux_name [env_setting DIVIDER_MUXES] {
    set clock [lindex [get_property [get_pins $mux_name/Y] clocks] 0]
    set through [expr {[clock_arrival_of $mux_name/Y [get_full_name $clock] $corner] \
        - [clock_arrival $mux_name/A1 $corner]}]
    set tree_total 0.0
    set tree_count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set tree_total [expr {$tree_total + [clock_arrival_of [get_full_name $pin] [get_full_name $clock] $corner]}]
        incr tree_count
    }
    set tree [expr {$tree_total / $tree_count - [clock_arrival_of $mux_name/Y [get_full_name $clock] $corner]}]
    set target [expr {$mean - $tree - $through}]
    lassign [nearest_tap $taps $target] bypass_net bypass_arrival
    move_clock_pin [[inst_of $mux_name] findITerm B1] $bypass_net
    puts [format "divider: %s/B1 on %s, %.1f ps for %.1f ps, tree %.1f ps" \
        $mux_name [$bypass_net getName] $bypass_arrival $target $tree]
}
detailed_placement

# ---------------------------------------------------------------------------
# Gates as leaves
# ---------------------------------------------------------------------------

# A buffer that the tree builder hung under a gate goes, and a gate whose
# registers then stray from the free registers of its clock is tapped anew.
gates_as_leaves
estimate_parasitics -placement
retap_gates [register_gates] $corner [env_setting CLOCK_GATE_TOLERANCE]
estimate_parasitics -placement

read_constraints_built
estimate_parasitics -placement
clock_summary 7_cts_tree
slack_summary 7_cts_tree

# ---------------------------------------------------------------------------
# Repair on the tree
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin [env_setting SETUP_MARGIN]
repair_timing -hold -hold_margin [env_setting HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_summary 7_cts
slack_summary 7_cts
report_gates [env_setting REPORT_DIR]/7_cts.gates.rpt

check_supplies
check_constraints

save_stage 7_cts
