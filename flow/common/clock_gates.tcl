# ===========================================================================
# clock_gates.tcl : placement and sizing of the register clock gates
# ===========================================================================

# The register clock gates of the RTL are the ICG instances named u_cg_*.
# The divider gates of the band's clock unit are not among them.
proc register_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {![string match *u_cg_* [$inst getName]]} continue
        lappend gates $inst
    }
    return $gates
}

proc gate_output {gate} {
    set iterm [$gate findITerm GCLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock_gates.tcl: [$gate getName] drives no clock net"
    }
    return [$iterm getNet]
}

# Clock pins on the gate's output net
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[gate_output $gate] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks $iterm
    }
    if {[llength $sinks] == 0} { error "clock_gates.tcl: [$gate getName] has no sinks" }
    return $sinks
}

# Clock of the gate's input, from the timer
proc gate_clock {gate} {
    set clocks [get_property [get_pins [$gate getName]/CLK] clocks]
    if {[llength $clocks] == 0} { error "clock_gates.tcl: no clock at [$gate getName]/CLK" }
    return [get_full_name [lindex $clocks 0]]
}

# ---------------------------------------------------------------------------
# Placement at the centroid of the registers
# ---------------------------------------------------------------------------

# Each gate drives its registers as one leaf, so it stands at their
# centroid, and it leaves any placement region that holds it: the top's
# register bridge gates belong to the middle region by name while their
# registers stay free under the bands, and legalisation pulled the gates
# back into the region up to 105 um from their registers (run T15).
# Legalisation follows.
proc place_gates_at_centroids {} {
    foreach gate [register_gates] {
        set group [$gate getGroup]
        if {$group ne "NULL"} {
            $group removeInst $gate
            puts "gates: [$gate getName] leaves placement region [$group getName]"
        }
        set x 0
        set y 0
        set sinks [gate_sinks $gate]
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $sinks]
        set master [$gate getMaster]
        $gate setLocation [expr {$x / $count - [$master getWidth] / 2}] \
            [expr {$y / $count - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
    }
}

# ---------------------------------------------------------------------------
# Cell by load class
# ---------------------------------------------------------------------------

# CLOCK_GATE_CLASSES lists pairs of a largest sink count and a cell. Every
# gate of one clock takes the cell of that clock's largest branch, so that
# the gated branches of a clock have one delay to within their loads.
proc size_gates {} {
    set classes [env_setting CLOCK_GATE_CLASSES]
    array set largest {}
    array set members {}
    foreach gate [register_gates] {
        set clock [gate_clock $gate]
        set count [llength [gate_sinks $gate]]
        if {![info exists largest($clock)] || $count > $largest($clock)} { set largest($clock) $count }
        lappend members($clock) $gate
    }
    foreach clock [lsort [array names members]] {
        set cell ""
        foreach {bound name} $classes {
            if {$largest($clock) <= $bound} {
                set cell $name
                break
            }
        }
        if {$cell eq ""} { error "clock_gates.tcl: a $clock gate drives $largest($clock) clock pins, over every class" }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "clock_gates.tcl: no cell $cell" }
        foreach gate $members($clock) {
            $gate swapMaster $master
        }
        puts [format "gates: %s %d gates, up to %d clock pins, %s" \
            $clock [llength $members($clock)] $largest($clock) $cell]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Each gate with its cell, sinks and distance from their centroid (um)
proc report_gates {path} {
    set out [open $path w]
    puts $out [format "%-48s %-22s %5s %8s %8s %7s" gate cell sinks x y offset]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach gate [register_gates] {
        set x 0.0
        set y 0.0
        set sinks [gate_sinks $gate]
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $sinks]
        set box [$gate getBBox]
        set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set offset [expr {hypot($gate_x - $x / $count, $gate_y - $y / $count) / $dbu}]
        puts $out [format "%-48s %-22s %5d %8.3f %8.3f %7.2f" [$gate getName] [[$gate getMaster] getName] \
            $count [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] $offset]
    }
    close $out
}

# ---------------------------------------------------------------------------
# Gates as leaves
# ---------------------------------------------------------------------------

# Late arrival of a clock's rising edge at a pin (ps)
proc gate_arrival {pin_name clock corner} {
    set late [gate_arrival_if $pin_name $clock $corner]
    if {$late eq ""} { error "clock_gates.tcl: no $clock arrival at $pin_name" }
    return $late
}

# The same, empty where the clock's rising edge does not reach the pin
proc gate_arrival_if {pin_name clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return $late
}

proc gate_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_buffer {inst} {
    return [expr {[[$inst getMaster] getName] in [env_setting CLOCK_BUFFERS]}]
}

proc buffer_ports {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set out $iterm } elseif {[$iterm isInputSignal]} { set in $iterm }
    }
    return [list $in $out]
}

# The tree builder may hang a buffer under a gate. Each such buffer's loads
# move onto the gate's own net and the buffer and its net go, so that every
# gate drives its registers directly. Returns the gates that changed.
proc gates_as_leaves {} {
    set changed {}
    set block [ord::get_db_block]
    foreach gate [register_gates] {
        set removed 0
        while 1 {
            set net [gate_output $gate]
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[is_clock_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
            }
            if {[llength $buffers] == 0} break
            foreach buffer $buffers {
                lassign [buffer_ports $buffer] in out
                set below [$out getNet]
                set loads {}
                foreach iterm [$below getITerms] {
                    if {$iterm ne $out} { lappend loads $iterm }
                }
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $net
                }
                $in disconnect
                $out disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $below
                incr removed
            }
        }
        if {$removed > 0} {
            lappend changed $gate
            puts [format "gates: %s drives its %d registers directly, %d tree buffers taken out" \
                [$gate getName] [llength [gate_sinks $gate]] $removed]
        }
    }
    return $changed
}

# The net of the gate's clock input, followed up through clock buffers to
# the root of its tree, and every net of that tree with the arrival at its
# driver
proc gate_tree_taps {gate clock corner} {
    set net [[$gate findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
        set net [[lindex [buffer_ports [$driver getInst]] 0] getNet]
    }
    set taps {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        set arrival [expr {$driver eq "NULL" ? 0.0 : [gate_arrival [gate_pin_name $driver] $clock $corner]}]
        set box [expr {$driver eq "NULL" ? "" : [[$driver getInst] getBBox]}]
        lappend taps [list $net $arrival $box]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![is_clock_buffer [$iterm getInst]]} continue
            lappend queue [[lindex [buffer_ports [$iterm getInst]] 1] getNet]
        }
    }
    return $taps
}

# Mean arrival of the registers of a clock that no register gate drives.
# A register that the timer lists under the clock but that the clock's
# rising edge does not reach in this mode (one behind a test clock mux)
# is not counted.
proc free_mean_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set driver [[[ord::get_db_block] findITerm $name] getNet]
        set source [$driver getFirstOutput]
        if {$source ne "NULL" && [string match *u_cg_* [[$source getInst] getName]] \
                && [string match ICG* [[[$source getInst] getMaster] getName]]} continue
        set arrival [gate_arrival_if $name $clock $corner]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} { error "clock_gates.tcl: $clock has no free registers" }
    return [expr {$total / $count}]
}

proc gated_mean_arrival {gate clock corner} {
    set total 0.0
    set sinks [gate_sinks $gate]
    foreach iterm $sinks {
        set total [expr {$total + [gate_arrival [gate_pin_name $iterm] $clock $corner]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# Distance (database units) from a gate to the nearest other cell on a net
proc net_distance {gate net} {
    set box [$gate getBBox]
    set best 1e30
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set other [[$iterm getInst] getBBox]
        set d [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$d < $best} { set best $d }
    }
    return $best
}

# A gate whose registers' mean arrival lies more than TOLERANCE ps from the
# free registers' mean of its clock tries other taps: the tree nets within
# CLOCK_GATE_REACH um of it (nearest cell on the net), not kept out of
# repair, whose driver's arrival lies nearest the arrival that would close
# the gap, up to CLOCK_GATE_TRIES of them. Each is tried in turn with the
# placement's parasitics estimated again, since the wire to a tap adds
# delay that the driver's arrival does not show, and the gate keeps the
# tap that brings its registers' mean nearest the free mean, its own
# among them.
proc retap_gates {gates corner tolerance} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {[env_setting CLOCK_GATE_REACH] * $dbu}]
    set tries [env_setting CLOCK_GATE_TRIES]
    foreach gate $gates {
        set clock [gate_clock $gate]
        set free [free_mean_arrival $clock $corner]
        set gated [gated_mean_arrival $gate $clock $corner]
        set name [$gate getName]
        if {abs($gated - $free) <= $tolerance} {
            puts [format "gates: %s registers at %.1f ps, free %s registers at %.1f ps, kept on its tap" \
                $name $gated $clock $free]
            continue
        }
        set iterm [$gate findITerm CLK]
        set own [$iterm getNet]
        if {[$own isDoNotTouch]} {
            puts [format "gates: %s registers at %.1f ps against %.1f ps free; its tap %s is held, kept on it" \
                $name $gated $free [$own getName]]
            continue
        }
        set input [gate_arrival $name/CLK $clock $corner]
        set target [expr {$input + $free - $gated}]
        set candidates {}
        foreach tap [gate_tree_taps $gate $clock $corner] {
            lassign $tap net arrival driver_box
            if {$driver_box eq "" || [$net isDoNotTouch] || $net eq $own} continue
            if {[net_distance $gate $net] > $reach} continue
            lappend candidates [list $net [expr {abs($arrival - $target)}]]
        }
        set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]]
        set best $own
        set best_gap [expr {abs($gated - $free)}]
        set best_mean $gated
        foreach candidate $candidates {
            set net [lindex $candidate 0]
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            set mean [gated_mean_arrival $gate $clock $corner]
            if {abs($mean - $free) < $best_gap} {
                set best $net
                set best_gap [expr {abs($mean - $free)}]
                set best_mean $mean
            }
        }
        if {[$iterm getNet] ne $best} {
            $iterm disconnect
            $iterm connect $best
            estimate_parasitics -placement
        }
        if {$best eq $own} {
            puts [format "gates: %s registers at %.1f ps against %.1f ps free; none of %d taps comes nearer, kept on its tap" \
                $name $gated $free [llength $candidates]]
        } else {
            puts [format "gates: %s registers at %.1f ps against %.1f ps free; now at %.1f ps on %s, %.1f um away" \
                $name $gated $free $best_mean [$best getName] [expr {[net_distance $gate $best] / double($dbu)}]]
        }
    }
}
