# ===========================================================================
# eco_qrail.tcl : QRAIL logic wired from the 2.0 spares
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

# The session starts from the 2.0 band's final DEF, since the changed nets
# are routed here with every other net held as a special net, and the
# router takes special wires only from a DEF.
read_physical_views
read_def [env_setting ECO_START_DEF]
source [env_setting KIT_RC]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [env_setting ECO_REPORT_DIR]
file mkdir $report

# ---------------------------------------------------------------------------
# Terms from the 2.0 netlist
# ---------------------------------------------------------------------------

# Each term is taken from a net that the net finder lists for it, with
# the polarity given. A net that it does not list stops the stage.
set term_table [dict create]
set handle [open [env_setting ECO_TERMS]]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 3} continue
    if {[llength $line] >= 4 && [lindex $line 0] in {loop status step}} {
        dict set term_table "[lindex $line 1]/[lindex $line 2]" [lrange $line 3 end]
    } else {
        dict set term_table "[lindex $line 0]/[lindex $line 1]" [lrange $line 2 end]
    }
}
close $handle

proc term_net {term polarity net} {
    global term_table
    if {![dict exists $term_table $term/$polarity] || $net ni [dict get $term_table $term/$polarity]} {
        error "eco_qrail.tcl: net $net is not listed as $term ($polarity)"
    }
    return $net
}

# ---------------------------------------------------------------------------
# New logic
# ---------------------------------------------------------------------------

# Rail flag on clk_req, in the group beside the loop's last gates:
#   flag_d = loop reset released and a clamped step at a window end
set loop_group   [env_setting ECO_LOOP_GROUP]
set status_group [env_setting ECO_STATUS_GROUP]
set read_group   [env_setting ECO_READ_GROUP]
set prefix       [env_setting SPARE_PREFIX]

set connections [list \
    ${prefix}${loop_group}_aoi22_0   A1 [term_net window_last&above true _03159_] \
    ${prefix}${loop_group}_aoi22_0   A2 [term_net clamp_high_select true _03078_] \
    ${prefix}${loop_group}_aoi22_0   B1 [term_net window_last&below true _03112_] \
    ${prefix}${loop_group}_aoi22_0   B2 [term_net lowered_borrow true _03107_] \
    ${prefix}${loop_group}_aoi22_0   Y  qrail_clamp_n \
    ${prefix}${loop_group}_inv_0     A  [term_net loop_reset_n true _03225_] \
    ${prefix}${loop_group}_inv_0     Y  qrail_loop_reset \
    ${prefix}${loop_group}_nor2_0    A  qrail_clamp_n \
    ${prefix}${loop_group}_nor2_0    B  qrail_loop_reset \
    ${prefix}${loop_group}_nor2_0    Y  qrail_flag_d \
    ${prefix}${loop_group}_sdfh_0    D  qrail_flag_d \
    ${prefix}${loop_group}_sdfh_0    QN qrail_flag_n \
    ${prefix}${loop_group}_nor2_1    A  [term_net req_enable inverted _02174_] \
    ${prefix}${loop_group}_nor2_1    B  [term_net count\[2\] inverted _01479_] \
    ${prefix}${loop_group}_nor2_1    Y  qrail_step \
    ${prefix}${loop_group}_inv_1     A  qrail_flag_n \
    ${prefix}${loop_group}_inv_1     Y  qrail_flag \
    ${prefix}${loop_group}_nand2_0   A  qrail_flag \
    ${prefix}${loop_group}_nand2_0   B  qrail_step \
    ${prefix}${loop_group}_nand2_0   Y  qrail_set_n \
    \
    ${prefix}${read_group}_nor2_0    A  [term_net address\[0\]&!address\[1\]&!address\[4\]&!address\[5\] inverted _02217_] \
    ${prefix}${read_group}_nor2_0    B  [term_net !address\[2\]&address\[3\] inverted _02260_] \
    ${prefix}${read_group}_nor2_0    Y  qrail_address \
    ${prefix}${read_group}_inv_0     A  qrail_address \
    ${prefix}${read_group}_inv_0     Y  qrail_address_n \
    ${prefix}${read_group}_nor2_1    A  [term_net read inverted _02155_] \
    ${prefix}${read_group}_nor2_1    B  [term_net regs_reset_n inverted _02154_] \
    ${prefix}${read_group}_nor2_1    Y  qrail_read \
    ${prefix}${read_group}_aoi22_0   A1 qrail_address_n \
    ${prefix}${read_group}_aoi22_0   A2 qrail_address_n \
    ${prefix}${read_group}_aoi22_0   B1 qrail_status_n \
    ${prefix}${read_group}_aoi22_0   B2 qrail_status_n \
    ${prefix}${read_group}_aoi22_0   Y  qrail_read_bit \
    ${prefix}${read_group}_nand2_0   A  qrail_read \
    ${prefix}${read_group}_nand2_0   B  qrail_read_bit \
    ${prefix}${read_group}_nand2_0   Y  qrail_read_n \
    ${prefix}${read_group}_nand2_1   A  [term_net read_data_1_next inverted _02274_] \
    ${prefix}${read_group}_nand2_1   B  qrail_read_n \
    ${prefix}${read_group}_nand2_1   Y  qrail_read_data \
    \
    ${prefix}${status_group}_nor2_0  A  [term_net write inverted _02160_] \
    ${prefix}${status_group}_nor2_0  B  qrail_address_n \
    ${prefix}${status_group}_nor2_0  Y  qrail_write \
    ${prefix}${status_group}_nand2_0 A  qrail_write \
    ${prefix}${status_group}_nand2_0 B  [term_net regs_reset_n&write_data_1 true _02394_] \
    ${prefix}${status_group}_nand2_0 Y  qrail_clear_n \
    ${prefix}${status_group}_inv_0   A  qrail_status_n \
    ${prefix}${status_group}_inv_0   Y  qrail_status \
    ${prefix}${status_group}_nand2_1 A  qrail_status \
    ${prefix}${status_group}_nand2_1 B  qrail_clear_n \
    ${prefix}${status_group}_nand2_1 Y  qrail_hold_n \
    ${prefix}${status_group}_aoi22_0 A1 qrail_set_n \
    ${prefix}${status_group}_aoi22_0 A2 qrail_hold_n \
    ${prefix}${status_group}_aoi22_0 B1 [term_net regs_reset_n inverted _02154_] \
    ${prefix}${status_group}_aoi22_0 B2 [term_net regs_reset_n inverted _02154_] \
    ${prefix}${status_group}_aoi22_0 Y  qrail_status_d \
    ${prefix}${status_group}_sdfh_0  D  qrail_status_d \
    ${prefix}${status_group}_sdfh_0  QN qrail_status_n \
    u_band_regs.bus_rdata\[1\]\$_DFFE_PP_ D qrail_read_data \
]

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sinks of a leaf net, the driver excluded
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

# Routing layers of a net's wires, by number
proc wire_levels {net} {
    global shape walker
    set levels {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $levels }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level ni $levels} { lappend levels $level }
    }
    return [lsort -integer $levels]
}

set shape  [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set top_level [[[ord::get_db_tech] findLayer [lindex [split [env_setting ECO_LAYERS] -] 1]] getRoutingLevel]

# The leaf of the given tree with the sink nearest to the flop, among
# leaves below the cluster size whose wires stay below the ECO's top
# layer, since a leaf that the ECO reroutes loses the rest of its wires
proc nearest_leaf {flop pattern} {
    global block top_level
    set here [inst_center $flop]
    set best ""
    set best_distance 1e18
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set levels [wire_levels $net]
        if {[llength $levels] && [lindex $levels end] > $top_level} continue
        set sinks [leaf_sinks $net]
        if {[llength $sinks] >= [env_setting CLOCK_CLUSTER_SIZE]} continue
        foreach iterm $sinks {
            set d [distance $here [inst_center [$iterm getInst]]]
            if {$d < $best_distance} {
                set best_distance $d
                set best $net
            }
        }
    }
    if {$best eq ""} { error "eco_qrail.tcl: no leaf matching $pattern" }
    return $best
}

set flag_flop   [$block findInst ${prefix}${loop_group}_sdfh_0]
set status_flop [$block findInst ${prefix}${status_group}_sdfh_0]
foreach flop [list $flag_flop $status_flop] {
    if {$flop eq "NULL"} { error "eco_qrail.tcl: a spare flip-flop of the ECO is missing" }
}

# clk_req is the output of the requantizer's clock gate. The status flag
# takes a free clk_fs leaf, never a gated branch of the register file.
set req_root [[[$block findInst u_band_clocks.u_clock_gate_req.u_icg] findITerm GCLK] getNet]
set req_leaf [nearest_leaf $flag_flop "clknet_leaf_*_[$req_root getName]"]
set fs_leaf  [nearest_leaf $status_flop "clknet_leaf_*_clk_fs"]
lappend connections [$flag_flop getName] CLK [$req_leaf getName]
lappend connections [$status_flop getName] CLK [$fs_leaf getName]
puts "eco: clk_req leaf [$req_leaf getName], clk_fs leaf [$fs_leaf getName]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains of the 2.0 band as {chain {flops}} in shift order
set chains [dict create]
set handle [open [env_setting ECO_SCAN_ORDER]]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)$} $line -> chain name]} { error "eco_qrail.tcl: unread chain line: $line" }
    dict lappend chains $chain $name
}
close $handle

# Each flop joins the chain that passes nearest, the shorter one where
# two pass within ECO_CHAIN_REACH um. It goes in between the nearest two
# chain flops that are both on its own clock tree, so that the shift paths
# into and out of it have little skew, and takes their scan enable net.
proc chain_place {flop leaf_pattern} {
    global block chains dbu top_level
    set here  [inst_center $flop]
    set reach [expr {[env_setting ECO_CHAIN_REACH] * $dbu}]
    set nearest [dict create]
    dict for {chain flops} $chains {
        set d 1e18
        foreach name $flops {
            set d [expr {min($d, [distance $here [inst_center [$block findInst $name]]])}]
        }
        dict set nearest $chain $d
    }
    set closest [tcl::mathfunc::min {*}[dict values $nearest]]
    set chosen ""
    dict for {chain d} $nearest {
        if {$d > $closest + $reach} continue
        if {$chosen eq "" || [llength [dict get $chains $chain]] < [llength [dict get $chains $chosen]]} {
            set chosen $chain
        }
    }
    set flops [dict get $chains $chosen]
    set best -1
    set best_distance 1e18
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set previous [$block findInst [lindex $flops $index]]
        set clock [[$previous findITerm CLK] getNet]
        if {![string match $leaf_pattern [$clock getName]]} continue
        set next [$block findInst [lindex $flops [expr {$index + 1}]]]
        set levels [wire_levels [[$next findITerm SI] getNet]]
        if {[llength $levels] && [lindex $levels end] > $top_level} continue
        set levels [wire_levels [[$previous findITerm SE] getNet]]
        if {[llength $levels] && [lindex $levels end] > $top_level} continue
        if {![string match $leaf_pattern [[[$next findITerm CLK] getNet] getName]]} continue
        set d [distance $here [inst_center $previous]]
        if {$d < $best_distance} {
            set best_distance $d
            set best $index
        }
    }
    if {$best < 0} { error "eco_qrail.tcl: no chain flop on $leaf_pattern near [$flop getName]" }
    return [list $chosen $best]
}

set scan_nets {}
foreach {flop pattern} [list $flag_flop "clknet_leaf_*_[$req_root getName]" $status_flop "clknet_leaf_*_clk_fs"] {
    lassign [chain_place $flop $pattern] chain index
    set flops    [dict get $chains $chain]
    set previous [$block findInst [lindex $flops $index]]
    set next     [$block findInst [lindex $flops [expr {$index + 1}]]]
    set shift_in [[$next findITerm SI] getNet]
    set enable   [[$previous findITerm SE] getNet]
    set out_net ""
    foreach {name pin net_name} $connections {
        if {$name eq [$flop getName] && $pin eq "QN"} { set out_net $net_name }
    }
    if {$out_net eq ""} { error "eco_qrail.tcl: [$flop getName] has no output net in the table" }
    lappend connections [$flop getName] SI [$shift_in getName]
    lappend connections [$flop getName] SE [$enable getName]
    lappend connections [$next getName] SI $out_net
    dict set chains $chain [linsert $flops [expr {$index + 1}] [$flop getName]]
    puts "eco: [$flop getName] joins chain $chain after [$previous getName], before [$next getName]"
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Every net whose pins change is rerouted: the tie nets that the used
# spare inputs leave, the nets that gain or lose a pin and the new nets.
# A net that only gains pins keeps its 2.0 wires and gets stubs to them.
# A net that loses a pin is routed anew, because its wire to that pin
# would be left open or would touch the pin's new net.
set touched [dict create]
set losing  [dict create]
foreach {name pin net_name} $connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_qrail.tcl: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_qrail.tcl: no pin $name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} continue
        dict set touched [$old getName] 1
        dict set losing [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match qrail_* $net_name]} { error "eco_qrail.tcl: no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    dict set touched $net_name 1
}

# The used spares keep dont_touch, the rest of their group stays tied.
set used [dict create]
foreach {name pin net_name} $connections {
    if {[string match ${prefix}* $name]} { dict lappend used $name $pin $net_name }
}
set handle [open $report/spares_used.rpt w]
puts $handle "# Generated by flow/ddc_band/eco_qrail.tcl: spares that the QRAIL ECO uses, with their connections."
puts $handle [format "%-24s %-24s %-4s %s" instance cell pin net]
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $handle [format "%-24s %-24s %-4s %s" $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    }
}
close $handle
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# New chain order and report, read by the scan shift simulation. Each
# spare flip-flop gives QN only, so a chain's polarity turns once for each
# that joins it.
set handle [open $report/scan_order.txt w]
dict for {chain flops} $chains {
    foreach name $flops { puts $handle "$chain $name" }
}
close $handle
set joined [dict create]
foreach flop [list $flag_flop $status_flop] {
    dict for {chain flops} $chains {
        if {[$flop getName] in $flops} { dict incr joined $chain }
    }
}
set source [open [env_setting ECO_SCAN_REPORT]]
set target [open $report/scan_chains.rpt w]
while {[gets $source line] >= 0} {
    if {![regexp {^([0-9]+)\s+([0-9]+)\s+(true|inverted)\s+(.*)$} $line -> chain length polarity ends]} {
        puts $target $line
        continue
    }
    set added [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : 0}]
    if {$added % 2} { set polarity [expr {$polarity eq "true" ? "inverted" : "true"}] }
    set flops [dict get $chains $chain]
    if {[llength $flops] != $length + $added} { error "eco_qrail.tcl: chain $chain holds [llength $flops] flops, not [expr {$length + $added}]" }
    puts $target [format "%-7s %6d %-10s %s / %s" $chain [llength $flops] $polarity [lindex $flops 0] [lindex $flops end]]
}
close $source
close $target
# Each touched net with the routing layers of its 2.0 wires, which the
# reroute changes. A net with wires above the ECO's top layer stops the
# stage, since its reroute would change a held layer.
set handle [open $report/touched_nets.txt w]
puts $handle "# Generated by flow/ddc_band/eco_qrail.tcl: nets that the QRAIL ECO reroutes, with their 2.0 layers."
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set layers {}
    foreach level [wire_levels $net] {
        lappend layers [[[ord::get_db_tech] findRoutingLayer $level] getName]
    }
    set kind [expr {[dict exists $losing $name] ? "rerouted" : ([llength $layers] ? "stub" : "new")}]
    puts $handle [format "%-40s %-9s %s" $name $kind [expr {[llength $layers] ? [join $layers ,] : "-"}]]
    if {[llength [wire_levels $net]] && [lindex [wire_levels $net] end] > $top_level} {
        error "eco_qrail.tcl: net $name has 2.0 wires above [env_setting ECO_LAYERS]"
    }
}
close $handle

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

# Every net that is not touched becomes a special net with its 2.0 shapes,
# so that the router moves no neighbour and no clock trunk. The touched
# nets lose their wires and are routed again below ECO_TOP_LAYER.
# Nets named in ECO_RELEASE are not held: the router may move their 2.0
# wires on the ECO's layers to make room, and they count as rerouted.
set released [dict create]
foreach name [env_setting ECO_RELEASE] {
    if {$name eq "-"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_qrail.tcl: no net $name to release" }
    set levels [wire_levels $net]
    if {[llength $levels] && [lindex $levels end] > $top_level} {
        error "eco_qrail.tcl: released net $name has wires above [env_setting ECO_LAYERS]"
    }
    dict set released $name 1
}
# So are the nets around the used spares that stay on the ECO's layers,
# since the groups' pins lie close together among held wires.
set radius [expr {round([env_setting ECO_RELEASE_RADIUS] * $dbu)}]
if {$radius > 0} {
    set boxes {}
    foreach name [dict keys $used] {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
            [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set levels [wire_levels $net]
        if {[lindex $levels end] > $top_level} continue
        set near 0
        $walker begin $wire
        while {!$near && [$walker next $shape]} {
            set b [$shape getBox]
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
                    set near 1
                    break
                }
            }
        }
        if {$near} { dict set released [$net getName] 1 }
    }
}
set handle [open $report/released_nets.txt w]
puts $handle "# Generated by flow/ddc_band/eco_qrail.tcl: neighbours that the router may move."
foreach name [lsort [dict keys $released]] { puts $handle $name }
close $handle

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $released [$net getName]]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL" && [dict exists $losing [$net getName]]} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set_routing_layers -signal [env_setting ECO_LAYERS] -clock [env_setting ECO_LAYERS]

# The global router does not count the held wires, so each layer's share
# that they take is given as its adjustment, and the detailed router's
# guides then lie where tracks are free.
foreach {layer adjustment} [env_setting ECO_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report/eco_grt.congestion.rpt -verbose
with_output_to_variable text { detailed_route -output_drc $report/eco_route.drc.rpt -verbose 1 {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}] }
puts $text
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
if {[llength $counts] == 0} { error "eco_qrail.tcl: the router gave no violation count" }
set markers [lindex $counts end]
puts "route: $markers router violations"
if {$markers > 0} { error "eco_qrail.tcl: $markers router violations remain" }

write_def $report/eco_routed.def
