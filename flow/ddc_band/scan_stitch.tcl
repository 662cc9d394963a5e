# ===========================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

load_stage [env_setting STAGE_DIR]/4_place_initial.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports [env_setting REPORT_DIR]
file mkdir $reports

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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ---------------------------------------------------------------------------
# Order the flops
# ---------------------------------------------------------------------------

# Stripes of ten rows, walked west to east and back, give each chain a
# short serpentine. The walk is cut into equal chains from the south.
set stripe [expr {10 * 270 * $dbu / 1000}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [env_setting SCAN_CELL]} continue
    if {[string match "[env_setting SPARE_PREFIX]*" [$inst getName]]} continue
    lassign [center $inst] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]

set chains  [env_setting SCAN_CHAINS]
set total   [llength $flops]
if {$total < $chains} { error "scan_stitch.tcl: only $total scan flops" }
set per_chain [expr {int(ceil(double($total) / $chains))}]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set report   [open $reports/scan_chains.rpt w]
set order    [open $reports/scan_order.txt w]
puts $report [format "%-6s %7s %-10s %s" chain length polarity "first / last"]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # A chain must not end on the first stage of a synchronizer, so such a
    # flop is moved up until a plain one ends the chain.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match "*stage1*" [lindex $members $last 2]]} {
        set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
        incr last -1
    }
    if {[string match "*stage1*" [lindex $members end 2]]} {
        error "scan_stitch.tcl: chain $chain can only end on a synchronizer"
    }

    set source_net [port_net "[env_setting SCAN_IN]\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        puts $order "$chain [$inst getName]"
    }

    # scan_out takes the last QN through a buffer. The top gates it with
    # test_mode, so the band's timing view, written with test_mode at 0,
    # keeps the scan_out arcs.
    set out_bterm [$block findBTerm "[env_setting SCAN_OUT]\[$chain\]"]
    set out_net   [$out_bterm getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block [$out_bterm getName]]
        $out_bterm connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $driver }
        }
    }
    lassign [center [lindex $members end 3]] x y
    set buffer [add_cell [env_setting SCAN_OUT_CELL] "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net

    set length [llength $members]
    puts $report [format "%-6d %7d %-10s %s / %s" $chain $length \
        [expr {$length % 2 ? "inverted" : "true"}] [lindex $members 0 2] [lindex $members end 2]]
}
close $order
close $report

set open 0
foreach member $flops {
    if {[[[lindex $member 3] findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open > 0} { error "scan_stitch.tcl: $open scan inputs left open" }

# ---------------------------------------------------------------------------
# scan_en buffer tree
# ---------------------------------------------------------------------------

# Sinks are split along the longer side of their box until a group fits
# one buffer, and every group gets a buffer at its centre.
set fanout [env_setting SCAN_BUF_FANOUT]
set buffer_count 0

proc halve {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half   [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# Up to eight groups for one driver, found by halving the largest group.
proc split_group {sinks} {
    global fanout
    set count [expr {min(8, int(ceil([llength $sinks] / double($fanout))))}]
    set groups [list $sinks]
    while {[llength $groups] < $count} {
        set largest [lindex [lsort -integer -decreasing -index 1 \
            [lmap group $groups { list $group [llength $group] }]] 0 0]
        set index [lsearch -exact $groups $largest]
        set groups [lreplace $groups $index $index {*}[halve $largest]]
    }
    return $groups
}

proc build_tree {sinks driver_net level} {
    global fanout buffer_count
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
    set buffer [add_cell [env_setting SCAN_BUF_CELL] "scan_en_buf_$buffer_count" $x $y]
    set net [odb::dbNet_create [ord::get_db_block] "scan_en_tree_$buffer_count"]
    incr buffer_count
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    if {[llength $sinks] <= $fanout} {
        foreach sink $sinks { [lindex $sink 2] connect $net }
    } else {
        foreach group [split_group $sinks] { build_tree $group $net [expr {$level + 1}] }
    }
    $net setDoNotTouch 1
}

set enable_net [port_net [env_setting SCAN_ENABLE]]
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $x $y $iterm]
    $iterm disconnect
}
if {[llength $sinks] == 0} { error "scan_stitch.tcl: scan_en drives nothing" }
build_tree $sinks $enable_net 0
puts "scan_stitch: $chains chains of up to $per_chain flops, scan_en tree of $buffer_count buffers for [llength $sinks] pins"

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

insert_spares
write_spare_report [env_setting SPARE_REPORT] 5_scan_stitch
detailed_placement
save_stage 5_scan_stitch
