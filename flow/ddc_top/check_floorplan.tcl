# ===========================================================================
# check_floorplan.tcl : band order and SRAM orientation of a top DEF
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_physical_views
read_def [env_setting CHECK_DEF]

set block  [ord::get_db_block]
set faults 0

# A kept bad input changes the floorplan here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_floorplan: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
proc fault {text} {
    puts "check_floorplan: $text"
    incr ::faults
}

# ---------------------------------------------------------------------------
# Bands west to east, upright
# ---------------------------------------------------------------------------

set previous_x -1
foreach name {l1 l2 l5 e6} {
    set band [$block findInst u_band_$name]
    if {$band eq "NULL"} {
        fault "no band u_band_$name"
        continue
    }
    set box [$band getBBox]
    if {[$band getOrient] ne "R0"} { fault "u_band_$name is [$band getOrient], not R0" }
    if {[$box xMin] <= $previous_x} { fault "u_band_$name is not east of the band before it" }
    set previous_x [$box xMin]

    # The SRAM stands under its band with rd_out toward it
    set sram [$block findInst u_coef_ram_$name.u_sram]
    if {$sram eq "NULL"} {
        fault "no SRAM u_coef_ram_$name.u_sram"
        continue
    }
    set sram_box [$sram getBBox]
    if {[$sram getOrient] ni {MX R180}} { fault "u_coef_ram_$name.u_sram is [$sram getOrient], not MX or R180" }
    if {[$sram_box xMin] < [$box xMin] || [$sram_box xMax] > [$box xMax] || [$sram_box yMax] > [$box yMin]} {
        fault "u_coef_ram_$name.u_sram is not under u_band_$name"
    }
}

# ---------------------------------------------------------------------------
# Top chains on a stitched DEF
# ---------------------------------------------------------------------------

# Chains 8 and 9 run from scan_in through the top's scan flops and the
# scan_out gate to scan_out, through buffers and inverters. Spare flops,
# and they alone, stay out of the chains and the count.
set chain_note ""
if {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN) ne ""} {
    set scan_cell    [env_setting SCAN_CELL]
    set spare_prefix [env_setting SPARE_PREFIX]
    set flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_cell} continue
        if {[string match "${spare_prefix}*" [$inst getName]]} { incr spare_flops } else { incr flops }
    }

    # A QN also feeds logic and ports, so only scan outputs end a chain, and
    # buffers and inverters are followed only where the net itself reaches
    # no scan input.
    proc chain_loads {net} {
        set found {}
        set through {}
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq [env_setting SCAN_CELL] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" [[$iterm getMTerm] getName]]} {
                lappend found [list band $iterm]
            } elseif {[string match "scan_out_gate_*" [$inst getName]]} {
                lappend found [list gate $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend through $inst
            }
        }
        if {[llength $found]} { return $found }
        foreach inst $through {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$iterm getNet]]
                }
            }
        }
        return $found
    }

    # Chains 0 to 7 run from scan_in through SCAN_BAND_HEAD top flops into
    # their band's scan_in pin, which the chain's own number names.
    set head_flops [env_setting SCAN_BAND_HEAD]
    set seen 0
    foreach chain {0 1 2 3 4 5 6 7 8 9} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fault "scan_in\[$chain\] drives nothing"; continue }
        set net [$bterm getNet]
        set length 0
        set ended ""
        while {$ended eq ""} {
            set next [chain_loads $net]
            if {[llength $next] != 1} {
                set ended "[$net getName] with [llength $next] chain loads ([join [lmap load $next { [lindex $load 1] getName }] {, }])"
                break
            }
            lassign [lindex $next 0] kind object
            switch $kind {
                flop {
                    incr length
                    if {[string match "${spare_prefix}*" [$object getName]]} { fault "spare [$object getName] is on chain $chain" }
                    set net [[$object findITerm QN] getNet]
                }
                gate {
                    set net NULL
                    foreach iterm [$object getITerms] {
                        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
                    }
                }
                port { set ended [$object getName] }
                band { set ended "[[$object getInst] getName]/[[$object getMTerm] getName]" }
            }
            if {$ended eq "" && $net eq "NULL"} { set ended "an open output" }
            if {$length > 100000} { set ended "a loop" }
        }
        if {$chain < 8} {
            set band [lindex {l1 l1 l2 l2 l5 l5 e6 e6} $chain]
            set expected "u_band_$band/scan_in\[[expr {$chain % 2}]\]"
            if {$ended ne $expected} { fault "chain $chain ends at $ended after $length flops, not at $expected" }
            if {$length != $head_flops} { fault "chain $chain has $length top flops ahead of its band, not $head_flops" }
        } elseif {$ended ne "scan_out\[$chain\]"} {
            fault "chain $chain ends at $ended after $length flops"
        }
        incr seen $length
        if {$chain >= 8 || $length > 0} { append chain_note ", chain $chain of $length flops" }
    }
    if {$seen != $flops} {
        fault "chains 0 to 9 hold $seen of $flops top scan flops, $spare_flops spare flops apart"
    }
    append chain_note ", $flops top scan flops on them, $spare_flops spare flops apart"
}

if {$faults > 0} { error "check_floorplan: $faults faults in [env_setting CHECK_DEF]" }
puts "check_floorplan: bands L1 to E6 west to east, each SRAM under its band in MX or R180$chain_note"
