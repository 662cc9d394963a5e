# ===========================================================================
# eco_edit.tcl : functional ECO cones into the routed band
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common reroute.tcl]
source [file join [file dirname [info script]] eco_place.tcl]

read_corner_views
read_db [env_setting ECO_START]
apply_layer_settings
set_repair_rules

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports [env_setting REPORT_DIR]
file mkdir $reports [env_setting STAGE_DIR]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

set before [placement_state]

global_route -start_incremental

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc join_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_edit.tcl: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [net_named $net_name]
}

set added    {}
set registers {}
set removed_nets {}

proc eco_cell {name master pins} {
    global added
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco_edit.tcl: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin net} $pins { join_pin $inst $pin $net }
    lappend added $inst
}

# New flip-flops take the scan cell at once, with D as the function's input
proc eco_register {name clock pins} {
    global added registers
    set cell [[ord::get_db] findMaster [env_setting SCAN_CELL]]
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin net} $pins { join_pin $inst $pin $net }
    lappend added $inst
    lappend registers [list $inst $clock]
}

proc eco_connect {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_edit.tcl: no instance $name" }
    join_pin $inst $pin $net
}

proc eco_remove {name} {
    global removed_nets
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_edit.tcl: no instance $name" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend removed_nets [$net getName] }
    }
    odb::dbInst_destroy $inst
}

source [env_setting ECO_PATCH]
puts "eco: [llength $added] cells added, [llength $registers] of them flip-flops"

# Added cells, one name a line, for the later stages' record
set handle [open $reports/eco_cells.txt w]
foreach inst $added { puts $handle [$inst getName] }
close $handle

# Nets that lost their driver and every load go
foreach name [lsort -unique $removed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Placement beside the fan-in
# ---------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean place of the cells that drive its inputs,
# or of every cell it meets where none of those is placed yet. New cells
# start at the die's centre and follow their fan-in over a few passes.
set die [$block getDieArea]
foreach inst $added {
    $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
}
set placed_new [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set inputs {}
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set known [expr {[lsearch -exact $added $neighbour] < 0 || [dict exists $placed_new $neighbour]}]
                if {!$known} continue
                if {[$iterm isInputSignal] && [$other isOutputSignal]} { lappend inputs [center $neighbour] }
                lappend others [center $neighbour]
            }
        }
        set points [expr {[llength $inputs] ? $inputs : $others}]
        if {[llength $points] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed_new $inst 1
    }
}
foreach inst $added {
    if {![dict exists $placed_new $inst]} { error "eco_edit.tcl: [$inst getName] meets no placed cell" }
}

set removed_fill [place_new_cells $added [env_setting ECO_FILL_WINDOW]]
puts "eco: $removed_fill fill cells removed beside the new cells"

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# The clock port that a register's clock net comes from, through buffers
# and inverters of the tree
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [lindex $inputs 0]
    }
    return ""
}

# Each new flip-flop joins the leaf net of the nearest start flip-flop on
# its clock.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [env_setting SCAN_CELL] && [lsearch -exact $added $inst] < 0} {
        lappend flops $inst
    }
}
proc by_distance {inst candidates} {
    lassign [center $inst] x y
    set ranked {}
    foreach other $candidates {
        lassign [center $other] ox oy
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }
}
foreach item $registers {
    lassign $item inst clock
    set leaf ""
    foreach other [by_distance $inst $flops] {
        set net [[$other findITerm CLK] getNet]
        if {[clock_root $net] eq $clock} {
            set leaf $net
            break
        }
    }
    if {$leaf eq ""} { error "eco_edit.tcl: no $clock leaf for [$inst getName]" }
    [$inst findITerm CLK] connect $leaf
    puts "eco: [$inst getName] on leaf [$leaf getName]"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# A new flip-flop follows the nearest chain member. It takes the scan data
# that reached the next member, which then takes its QN, so the chain
# grows by one and its polarity turns over.
set order_file [env_setting ECO_SCAN_ORDER]
set chains [dict create]
set handle [open $order_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^([0-9]+) (\S+)$} $line -> chain name]} { dict lappend chains $chain $name }
}
close $handle
proc chain_positions {chains} {
    set position [dict create]
    dict for {chain members} $chains {
        set index 0
        foreach name $members {
            dict set position $name [list $chain $index]
            incr index
        }
    }
    return $position
}
set position [chain_positions $chains]
foreach item $registers {
    set inst [lindex $item 0]
    set after ""
    foreach other [by_distance $inst $flops] {
        if {[dict exists $position [$other getName]]} {
            set after $other
            break
        }
    }
    lassign [dict get $position [$after getName]] chain index
    set members [dict get $chains $chain]
    if {$index + 1 < [llength $members]} {
        set next_pin [[$block findInst [lindex $members $index+1]] findITerm SI]
    } else {
        set next_pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
    }
    set scan_net [$next_pin getNet]
    [$inst findITerm SI] connect $scan_net
    $next_pin disconnect
    $next_pin connect [[$inst findITerm QN] getNet]
    # The scan enable tree is dont_touch against repair, so the new flip-flop
    # joins its leaf with the flag lifted for that one connection.
    set enable [[$after findITerm SE] getNet]
    set held [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$inst findITerm SE] connect $enable
    $enable setDoNotTouch $held
    dict set chains $chain [linsert $members $index+1 [$inst getName]]
    set flops [linsert $flops 0 $inst]
    set position [chain_positions $chains]
    puts "eco: [$inst getName] joins chain $chain after [$after getName]"
}

set order  [open $reports/scan_order.txt w]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %7s %-10s %s" chain length polarity "first / last"]
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    foreach name $members { puts $order "$chain $name" }
    set length [llength $members]
    puts $report [format "%-6d %7d %-10s %s / %s" $chain $length \
        [expr {$length % 2 ? "inverted" : "true"}] [lindex $members 0] [lindex $members end]]
}
close $order
close $report

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# The nets of the removed cells lose their stubs as well.
set left {}
foreach name [lsort -unique $removed_nets] {
    if {[$block findNet $name] ne "NULL"} { lappend left $name }
}
reroute_changed_nets $before $reports/eco_edit.congestion.rpt $reports/eco_edit.drc.rpt "after the edit" $left
global_connect
check_placement -verbose
save_stage eco_edit
