# ===========================================================================
# scan_stitch.tcl : chain 8 through the top's flops by location
# ===========================================================================

set chain     [env_setting SCAN_CHAIN]
set scan_cell [env_setting SCAN_CELL]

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

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# The chain takes the clk_fs flops, then clk_cfg, then clk_q, so that it
# changes clock domain twice and scan_in[8] meets a clk_fs flop. Inside a domain it walks lanes of ten rows
# west to east and back from the south.
set domain_rank {}
foreach inst [all_registers -clock clk_cfg] { dict set domain_rank [get_full_name $inst] 1 }
foreach inst [all_registers -clock clk_q] { dict set domain_rank [get_full_name $inst] 2 }

set lane [expr {round(10 * 0.27 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set rank [expr {[dict exists $domain_rank $plain] ? [dict get $domain_rank $plain] : 0}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $lane}]
    lappend flops [list [expr {$rank * 100000 + $row}] [expr {$row % 2 ? -$x : $x}] $name $inst $rank]
}
if {![llength $flops]} { error "scan_stitch.tcl: no $scan_cell in the design" }
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]]

# A synchronizer's first stage never ends the chain.
set last [expr {[llength $flops] - 1}]
while {$last > 0 && [string match "*stage1*" [lindex $flops $last 2]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    incr last -1
}
if {[string match "*stage1*" [lindex $flops end 2]]} { error "scan_stitch.tcl: chain ends on a synchronizer" }

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set source_net [port_net "scan_in\[$chain\]"]
set order [open [env_setting STAGE_DIR]/scan_chain_$chain.txt w]
set previous_rank 0
set domain_steps {}
foreach flop $flops {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if {[lindex $flop 4] != $previous_rank} {
        lappend domain_steps [list $previous_rank [lindex $flop 4] [string map {\\ {}} [$inst getName]]]
    }
    set previous_rank [lindex $flop 4]
    puts $order [$inst getName]
}
close $order

# The RTL ties scan_out[8] low. Its tie cell goes, and an AND with
# test_mode keeps the pin low in func as for the band chains.
set out_net [port_net "scan_out\[$chain\]"]
foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
        set loads 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {!$loads} { odb::dbInst_destroy $driver }
    }
}

set last_box [[lindex $flops end 3] getBBox]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
$gate setLocation [$last_box xMin] [$last_box yMin]
$gate setPlacementStatus PLACED
[$gate findITerm A] connect [port_net test_mode]
[$gate findITerm B] connect $source_net
[$gate findITerm Y] connect $out_net

set length [llength $flops]
puts "scan: domain steps $domain_steps"
puts [format "scan: chain %d of %d flops, %s at scan_out, from %s to %s" $chain $length \
    [expr {$length % 2 ? "inverted" : "true"}] [lindex $flops 0 2] [lindex $flops end 2]]
