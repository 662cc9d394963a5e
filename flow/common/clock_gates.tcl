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
# centroid. Legalisation follows.
proc place_gates_at_centroids {} {
    foreach gate [register_gates] {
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
