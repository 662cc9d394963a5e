# ===========================================================================
# cts.tcl : ddc_top clock trees, band and macro taps
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]

load_top_stage [env_setting STAGE_DIR]/3_place.odb 0

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set corner [env_setting TAP_CORNER]
set bands  {u_band_l1 u_band_l2 u_band_l5 u_band_e6}

proc move_clock_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc net_of_pin {pin_name} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    if {$net eq "NULL"} { error "cts.tcl: no net on $pin_name" }
    return $net
}

proc port_buffer_input {port} {
    set driver [[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "cts.tcl: $port has no port buffer"
    }
    return [[$driver getInst] findITerm A]
}

# ---------------------------------------------------------------------------
# Pins kept off the tree builder
# ---------------------------------------------------------------------------

# New buffers and their nets never share a name, because a netlist reader
# refuses a cell named like a wire.

# The tree builder would put the bands and the SRAMs on one macro tree of
# their own. Their clock pins, the forwarded clock buffers and the test
# bypass inputs are taken off, and each is hung on the built trees below.
set band_pins {}
foreach band $bands {
    set iterm [[inst_of $band] findITerm clk_fs]
    lappend band_pins $iterm
    $iterm disconnect
}

set sram_pins {}
foreach band {l1 l2 l5 e6} {
    set iterm [[inst_of u_coef_ram_$band.u_sram] findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
}

set att_buffer  [port_buffer_input clk_att]
set lane_buffer [port_buffer_input lane_clk]
$att_buffer disconnect
$lane_buffer disconnect

set q_mux   u_top_clocks.u_clk_q_mux.u_mux
set cfg_mux u_top_clocks.u_clk_cfg_mux.u_mux
foreach mux [list $q_mux $cfg_mux] { [[inst_of $mux] findITerm B1] disconnect }

# The divider flop drives the clk_q mux through inverters or buffers.
# Synthesis left an INVx1 of the regular Vt there, 18.6 ps of the 116 ps
# from the divider's clock pin to the clk_q mux output at SS (run T26,
# ddc16_top), and its slow edge slowed the mux: each inverter of that way
# becomes DIVIDER_INVERTER.
set net [[[inst_of $q_mux] findITerm A1] getNet]
set inverters 0
while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "cts.tcl: $q_mux/A1 has no driver" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} break
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster [env_setting DIVIDER_INVERTER]]
        incr inverters
    }
    set net [[$inst findITerm A] getNet]
}
set divider [$driver getInst]
$divider swapMaster [$db findMaster [env_setting DIVIDER_FLOP]]
puts "divider: [$divider getName] drives $q_mux/A1 through $inverters inverters"

# The divider's output is a clock net, which hold repair leaves alone, so
# its data loads (the counter and the next scan input) go behind a buffer
# that repair can pad.
set divider_net [[output_iterm $divider] getNet]
set clock_net [[[inst_of $q_mux] findITerm A1] getNet]
set data_loads {}
foreach iterm [$divider_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[$load getName] eq $q_mux} continue
    if {![[$load getMaster] isSequential] && [[output_iterm $load] getNet] eq $clock_net} continue
    lappend data_loads [pin_name $iterm]
}
if {[llength $data_loads] > 0} {
    insert_buffer -buffer_cell [env_setting DIVIDER_DATA_BUFFER] -load_pins [get_pins $data_loads] \
        -buffer_name divider_data -net_name divider_data
}
puts "divider: [llength $data_loads] data loads behind a buffer"

# ---------------------------------------------------------------------------
# Register clock gates
# ---------------------------------------------------------------------------

# A bus launch gate's registers stand between the bridge and their band's
# pins, and those of band E6 spread over 141 um of the ddc16 strip (run
# T21), where one gate gave its 22 clock pins 71 ps of slew at TT. A gate
# whose registers span more than CLOCK_GATE_SPAN um along their longer
# side is cloned, each copy on the same clock, enable and test enable, and
# the registers are shared out among them in runs along that side.
proc split_wide_gates {span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach gate [register_gates] {
        set sinks [gate_sinks $gate]
        set points {}
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set span [expr {max($width, $height) / double($dbu)}]
        set copies [expr {int(ceil($span / $span_um))}]
        if {$copies < 2} continue
        set points [lsort -integer -index $axis $points]
        set name [$gate getName]
        for {set copy 1} {$copy < $copies} {incr copy} {
            set first [expr {$copy * [llength $points] / $copies}]
            set last [expr {($copy + 1) * [llength $points] / $copies - 1}]
            set clone [odb::dbInst_create $block [$gate getMaster] ${name}_copy$copy]
            foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block ${name}_copy${copy}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach point [lrange $points $first $last] {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        puts [format "gates: %s registers span %.1f um, %d copies" $name $span $copies]
    }
}
split_wide_gates [env_setting CLOCK_GATE_SPAN]

place_gates_at_centroids
size_gates
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list [env_setting CLOCK_BUFFERS] \
    -root_buf [env_setting CLOCK_ROOT_BUFFER] \
    -sink_clustering_size [env_setting CLOCK_CLUSTER_SIZE] \
    -max_skew [env_setting CLOCK_MAX_SKEW]
detailed_placement

# ---------------------------------------------------------------------------
# Top clk_q tree
# ---------------------------------------------------------------------------

# The tree builder balanced the top clk_q tree's free registers against
# its gated ones with levels of its own: 5 to 6 buffers deep and 188 to
# 196 ps from the clk_q mux at SS (run T22), where a tree of 3 to 4 levels
# took 112 to 129 ps (run T19). The divider, held within DIVIDER_LEAD of
# the latest top clk_fs register, then clocked the top clk_q registers
# 58 ps after the bands' own, and the clock report missed the skew across
# the levels. The builder's clk_q tree is replaced by one of three levels:
# a root buffer beside the mux, a relay for each group of sinks (groups
# part where the sinks leave a gap of more than Q_TREE_GAP um along the
# strip) and leaf buffers over clusters of at most CLOCK_CLUSTER_SIZE
# sinks, split in halves along the longer side. The gates' own delay is
# balanced after, when they are tapped anew.

# Sinks of a split, each as {iterm x y}, shared out into k clusters
proc split_sinks {points k} {
    if {$k <= 1 || [llength $points] <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {$k / 2}]
    set first [expr {int(round(double([llength $points]) * $half / $k))}]
    return [concat [split_sinks [lrange $points 0 [expr {$first - 1}]] $half] \
                   [split_sinks [lrange $points $first end] [expr {$k - $half}]]]
}

# Sinks in groups along x, parted at each gap wider than gap_um
proc sink_groups {points gap_um} {
    set gap [expr {$gap_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    set group {}
    set last ""
    foreach point [lsort -integer -index 1 $points] {
        if {$last ne "" && [lindex $point 1] - $last > $gap} {
            lappend groups $group
            set group {}
        }
        lappend group $point
        set last [lindex $point 1]
    }
    lappend groups $group
    return $groups
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}

# A placed clock buffer on input_net, driving a new clock net of its own name
proc tree_buffer {name master xy input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $buffer setLocation {*}$xy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    return $net
}

proc rebuild_q_tree {root_net} {
    set block [ord::get_db_block]
    set sinks {}
    set buffers {}
    set queue [list $root_net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[output_iterm $inst] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks { $iterm disconnect }
    foreach buffer $buffers {
        set below [[output_iterm $buffer] getNet]
        lassign [buffer_ports $buffer] in out
        $in disconnect
        $out disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
    }
    set points {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set root [env_setting CLOCK_ROOT_BUFFER]
    set dbu [$block getDbUnitsPerMicron]
    set top [tree_buffer q_tree_root $root [[[$root_net getFirstOutput] getInst] getLocation] $root_net]
    set group_index 0
    foreach group [sink_groups $points [env_setting Q_TREE_GAP]] {
        set clusters [split_sinks $group [expr {int(ceil([llength $group] / double([env_setting CLOCK_CLUSTER_SIZE])))}]]
        set leaves [lmap cluster $clusters { list "" {*}[centroid $cluster] }]
        set relay_xy [centroid $leaves]
        set relay [tree_buffer q_tree_group$group_index $root $relay_xy $top]
        set leaf_index 0
        foreach cluster $clusters leaf $leaves {
            set master [expr {[llength $cluster] > [env_setting Q_LEAF_SMALL_LOAD] ? [env_setting Q_LEAF_BUFFER] : [env_setting Q_LEAF_SMALL_BUFFER]}]
            set net [tree_buffer q_tree_group${group_index}_leaf$leaf_index $master [lrange $leaf 1 2] $relay]
            foreach point $cluster { [lindex $point 0] connect $net }
            incr leaf_index
        }
        puts [format "q tree: group %d, %d sinks under %d leaves, relay at (%.1f, %.1f)" $group_index [llength $group] \
            [llength $clusters] [expr {[lindex $relay_xy 0] / double($dbu)}] [expr {[lindex $relay_xy 1] / double($dbu)}]]
        incr group_index
    }
    puts "q tree: [llength $sinks] sinks, [llength $buffers] buffers of the tree builder replaced"
}

set q_mux_net [net_of_pin $q_mux/Y]
rebuild_q_tree $q_mux_net
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Trunk to the bands
# ---------------------------------------------------------------------------

# The bands take clk_fs from a trunk of their own, one buffer under each
# band's pin, fed from the west pin ahead of the register tree. A band pin
# on the register tree's root net came 176 ps late at L5 for its wire alone.
set fs_port [[$block findBTerm clk_fs] getNet]
set trunk_master [$db findMaster [env_setting TRUNK_BUFFER]]
set strip_top [[[inst_of u_band_l1] getBBox] yMin]
set trunk_y [expr {$strip_top - 4 * [$trunk_master getHeight]}]
proc trunk_buffer {name x feed} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_master ${name}_buffer]
    $buffer setLocation [expr {int($x)}] $::trunk_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [output_iterm $buffer] connect $net
    return $net
}

# A repeater halfway between two band pins made the far pin 16 ps later,
# because the buffers and not the wires set the trunk's delay.
set feed $fs_port
foreach band $bands iterm $band_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set feed [trunk_buffer trunk_$band $pin_x $feed]
    $iterm connect $feed
}
detailed_placement
estimate_parasitics -placement

set trunk_end [clock_arrival_of u_band_e6/clk_fs clk_fs $corner]
set band_fs [expr {$trunk_end + [env_setting BAND_FS_LATENCY]}]
set fs_target [expr {$band_fs - [env_setting FS_LEAD]}]
puts [format "trunk: E6 pin at %.1f ps, band clk_fs registers near %.1f ps at %s" $trunk_end $band_fs $corner]

# Nearer bands are delayed to the far band's pin arrival.
proc delay_pin {pin_name target corner cell label} {
    set arrival [clock_arrival_of $pin_name clk_fs $corner]
    set count 0
    while {$arrival < $target - [env_setting DELAY_STEP] / 2.0} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
            -buffer_name ${label}_delay -net_name ${label}_delay
        estimate_parasitics -placement
        set arrival [clock_arrival_of $pin_name clk_fs $corner]
        incr count
    }
    return [list $count $arrival]
}
foreach band [lrange $bands 0 end-1] {
    lassign [delay_pin $band/clk_fs $trunk_end $corner [env_setting DELAY_BUFFER] $band] count arrival
    puts [format "band: %s/clk_fs %.1f ps behind %d delay cells for %.1f ps" $band $arrival $count $trunk_end]
}
puts [format "band: u_band_e6/clk_fs %.1f ps at the trunk end" $trunk_end]

# The register tree's root is delayed until the top's clk_fs registers
# come FS_LEAD ahead of the bands' own. The lead lets the divider, which
# must stay within the top's clk_fs skew, clock the top clk_q tree late
# enough to meet the bands' clk_q.
set root_pins {}
foreach iterm [$fs_port getITerms] {
    if {![string match trunk_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} { lappend root_pins [pin_name $iterm] }
}
# The delay cells stand in a row eastward of the tree's root buffer,
# ROOT_PITCH apart, so that their current is not drawn at the one spot
# beside the root, where the static drop peaks.
lassign [[inst_of [lindex [split [lindex $root_pins 0] /] 0]] getLocation] root_x root_y
set root_pitch [expr {int([env_setting ROOT_PITCH] * $dbu)}]
set fs_mean [mean_register_arrival clk_fs $corner [list [$divider getName]]]
set root_count 0
set step [env_setting DELAY_STEP]
while {$fs_mean < $fs_target - $step / 2.0} {
    set buffer [insert_buffer -buffer_cell [env_setting DELAY_BUFFER] -load_pins [get_pins $root_pins] \
        -buffer_name root_delay -net_name root_delay -load_pins_on_diff_nets]
    incr root_count
    [inst_of [get_full_name $buffer]] setLocation [expr {$root_x + $root_count * $root_pitch}] $root_y
    estimate_parasitics -placement
    set before $fs_mean
    set fs_mean [mean_register_arrival clk_fs $corner [list [$divider getName]]]
    set step [expr {$fs_mean - $before}]
}
detailed_placement
estimate_parasitics -placement
set fs_mean [mean_register_arrival clk_fs $corner [list [$divider getName]]]
puts [format "root: %d delay cells, mean clk_fs register arrival %.1f ps for %.1f ps" $root_count $fs_mean $fs_target]

# ---------------------------------------------------------------------------
# Taps of the clk_fs tree
# ---------------------------------------------------------------------------

# Nets of a tree with the late arrival at their driver
proc tree_taps {root clock corner} {
    set taps {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        set arrival [expr {$driver eq "NULL" ? 0.0 : [clock_arrival_of [pin_name $driver] $clock $corner]}]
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

proc taps_near {taps target count} {
    set ranked [lsort -real -index 1 [lmap tap $taps { list [lindex $tap 0] [expr {abs([lindex $tap 1] - $target)}] }]]
    return [lmap tap [lrange $ranked 0 [expr {$count - 1}]] { lindex $tap 0 }]
}

# Hangs a pin on each of the candidate nets in turn and keeps the net whose
# measured figure comes nearest the target.
proc best_tap {iterm candidates measure target} {
    set best ""
    set gap 1e30
    foreach net $candidates {
        move_clock_pin $iterm $net
        estimate_parasitics -placement
        set value [{*}$measure]
        if {abs($value - $target) < $gap} {
            set gap [expr {abs($value - $target)}]
            set best [list $net $value]
        }
    }
    move_clock_pin $iterm [lindex $best 0]
    estimate_parasitics -placement
    return $best
}

# Taps of the register tree only, the trunk left out
set taps {}
foreach pin $root_pins {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    foreach tap [tree_taps $net clk_fs $corner] { lappend taps $tap }
}
set taps [lsort -unique -index 0 $taps]
puts [format "taps: %d clk_fs tree nets" [llength $taps]]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Each SRAM clock pin takes a buffer of its own beside the pin. The four
# buffers hang on one relay above the middle of the SRAM row, fed by a
# root buffer of their own beside the clk_q mux, so that the SRAMs come
# as many buffers after the mux as the registers and their long wires
# load neither the mux nor the register tree. Run T22, which hung them on
# the register tree's nets, had them 563 to 621 ps for a register mean
# of 575 ps at SS. An SRAM that comes more than half a DELAY_STEP ahead
# of the mean clk_q register arrival is delayed by cells ahead of its
# buffer.
set sram_master [$db findMaster [env_setting SRAM_BUFFER]]
set sram_buffers {}
foreach iterm $sram_pins {
    set sram [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found sram_x sram_y
    set buffer [odb::dbInst_create $block $sram_master ${sram}_clock_buffer]
    $buffer setLocation [expr {int($sram_x) + 2 * [$sram_master getHeight]}] [expr {int($sram_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${sram}_clock]
    [output_iterm $buffer] connect $net
    $iterm connect $net
    lappend sram_buffers [list $buffer {*}[$buffer getLocation]]
}
set sram_root [tree_buffer q_tree_sram_root [env_setting CLOCK_ROOT_BUFFER] \
    [[[$q_mux_net getFirstOutput] getInst] getLocation] $q_mux_net]
lassign [centroid $sram_buffers] relay_x relay_y
set sram_relay [tree_buffer q_tree_sram [env_setting CLOCK_ROOT_BUFFER] \
    [list $relay_x [expr {$relay_y + 4 * [$sram_master getHeight]}]] $sram_root]
foreach item $sram_buffers { [[lindex $item 0] findITerm A] connect $sram_relay }
estimate_parasitics -placement
set q_mean [mean_register_arrival clk_q $corner]
foreach item $sram_buffers {
    set buffer [lindex $item 0]
    set sram [string range [$buffer getName] 0 end-[string length _clock_buffer]]
    set count 0
    set arrival [clock_arrival_of $sram/clk clk_q $corner]
    while {$arrival < $q_mean - [env_setting DELAY_STEP] / 2.0} {
        insert_buffer -buffer_cell [env_setting DELAY_BUFFER] -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name ${sram}_delay -net_name ${sram}_delay
        estimate_parasitics -placement
        set arrival [clock_arrival_of $sram/clk clk_q $corner]
        incr count
    }
    puts [format "sram: %s/clk %.1f ps for a register mean of %.1f ps, %d delay cells" $sram $arrival $q_mean $count]
}

# ---------------------------------------------------------------------------
# Divider
# ---------------------------------------------------------------------------

# The divider flop takes the tap that brings the top clk_q registers to the
# bands' clk_q, each band's internal clk_q insertion counted.
set band_q 0.0
foreach band $bands {
    set band_q [expr {$band_q + [clock_arrival_of $band/clk_fs clk_fs $corner] + [env_setting BAND_Q_LATENCY]}]
}
set band_q [expr {$band_q / [llength $bands]}]
# Only taps that keep the divider within DIVIDER_LEAD of the latest top
# clk_fs register are tried.
set fs_latest 0.0
foreach pin [all_registers -clock clk_fs -rise_clock clk_fs -edge_triggered -clock_pins] {
    set fs_latest [expr {max($fs_latest, [clock_arrival_of [get_full_name $pin] clk_fs $corner])}]
}
set earliest [expr {$fs_latest - [env_setting DIVIDER_LEAD]}]
set divider_clock [$divider findITerm CLK]
set allowed [lsearch -all -inline -not -regexp [lmap tap $taps { expr {[lindex $tap 1] >= $earliest ? $tap : ""} }] {^$}]
set candidates [taps_near $allowed $earliest 8]
lassign [best_tap $divider_clock $candidates [list mean_register_arrival clk_q $corner] $band_q] net q_mean
puts [format "divider: %s on %s at %.1f ps, latest clk_fs register %.1f ps, top clk_q registers %.1f ps for the bands' %.1f ps" \
    [$divider getName] [$net getName] [clock_arrival_of [$divider getName]/CLK clk_fs $corner] $fs_latest $q_mean $band_q]

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------

# clk_att and lane_clk leave from the leaf net that clocks most of their
# registers (the attenuator word and the lane outputs), and the rest of
# those registers move onto it.
proc forward_clock {buffer pattern} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers [$inst getName] }
    }
    set nets [dict create]
    set pins {}
    foreach name $registers {
        set inst [inst_of $name]
        if {![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        lappend pins $iterm
        dict incr nets [$iterm getNet]
    }
    if {[llength $pins] == 0} { error "cts.tcl: no registers match $pattern" }
    set net [lindex [lsort -integer -stride 2 -index 1 -decreasing $nets] 0]
    foreach iterm $pins { move_clock_pin $iterm $net }
    move_clock_pin $buffer $net
    puts "forward: [[$buffer getInst] getName] and [llength $pins] registers on [$net getName]"
}
forward_clock $att_buffer u_att_output.*
forward_clock $lane_buffer u_output_mux.lane_*

# ---------------------------------------------------------------------------
# Test bypass inputs
# ---------------------------------------------------------------------------

# In shift the clk_q and clk_cfg trees hang on their mux's bypass input.
# Each takes the tap that brings its tree's registers nearest the mean
# clk_fs register arrival, so shift paths need little hold padding.
estimate_parasitics -placement
foreach mux [list $q_mux $cfg_mux] clock {clk_q clk_cfg} {
    set tree [expr {[mean_register_arrival $clock $corner] - [clock_arrival_of $mux/Y $clock $corner]}]
    set target [expr {$fs_mean - $tree - 25}]
    set tap [lindex [taps_near $taps $target 1] 0]
    move_clock_pin [[inst_of $mux] findITerm B1] $tap
    puts [format "bypass: %s/B1 on %s for %.1f ps, tree %.1f ps" $mux [$tap getName] $target $tree]
}
detailed_placement

# ---------------------------------------------------------------------------
# Hand-built clock nets
# ---------------------------------------------------------------------------

# Nets made here start as signal nets, and repair put slew buffers into
# the band trunk and the delay chains, which made the routed L1 and L5
# pins about 200 ps later than placed. Every net of the clock network
# becomes a clock net, and every buffer added by this stage is kept out
# of repair.
set clock_nets 0
set queue [list $fs_port [net_of_pin $q_mux/Y] [net_of_pin $cfg_mux/Y]]
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    $net setSigType CLOCK
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni [env_setting CLOCK_BUFFERS]} continue
        lappend queue [[output_iterm $inst] getNet]
    }
}
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^(trunk_|root_delay|u_band_[a-z0-9]+_delay|u_coef_ram_.*_(clock_buffer|delay))} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
        }
        incr kept
    }
}
puts "clock: $clock_nets clock nets, $kept hand-placed buffers kept out of repair"

# ---------------------------------------------------------------------------
# Gates as leaves
# ---------------------------------------------------------------------------

# A buffer that the tree builder hung under a gate goes, and a gate whose
# registers then stray from the free registers of its clock is tapped anew.
gates_as_leaves
estimate_parasitics -placement
retap_gates [register_gates] $corner [env_setting CLOCK_GATE_TOLERANCE]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraints on the tree
# ---------------------------------------------------------------------------

read_top_constraints
estimate_parasitics -placement
clock_summary 4_tree
slack_summary 4_tree
report_checks -path_delay min -group_path_count 12 -format end -scenes SS > [env_setting REPORT_DIR]/4_tree.hold.rpt
report_checks -path_delay max -group_path_count 12 -format end -scenes SS > [env_setting REPORT_DIR]/4_tree.setup.rpt

report_gates [env_setting REPORT_DIR]/4_tree.gates.rpt

global_connect
check_supplies
save_stage 4_tree
