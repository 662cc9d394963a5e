# ===========================================================================
# checks.tcl : constraint, macro and supply checks that stop a stage
# ===========================================================================

# Spare flops have their clock pin tied low, so the timer lists them as
# unclocked. Those pins alone are taken off its output, and the heading
# with them when no other pin is left under it.
proc drop_spare_clock_pins {text} {
    if {![info exists ::env(SPARE_PREFIX)] || ![info exists ::env(SPARE_FLOP)]} { return $text }
    set block [ord::get_db_block]
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([^ /]+)/CLK$} $line -> name] && [string match "$::env(SPARE_PREFIX)*" $name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::env(SPARE_FLOP)} {
                incr dropped
                continue
            }
        }
        lappend kept $line
    }
    set text [join $kept \n]
    if {[regexp {Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.} $text heading count]
            && $count == $dropped} {
        set text [string map [list $heading ""] $text]
    }
    return $text
}

# Any line that the timer prints here is a missing delay, an unclocked or
# unconstrained endpoint, a loop or a generated clock without a source.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    set text [drop_spare_clock_pins $text]
    if {[string trim $text] ne ""} {
        puts $text
        error "checks.tcl: the constraints leave paths open"
    }
    puts "checks: constraints cover every endpoint"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set bad 0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr count
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
            && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        if {![$inst isPlaced] || !$inside || [$inst getOrient] ni {R0 MX MY R180}} {
            puts "checks: macro [$inst getName] is [$inst getPlacementStatus] [$inst getOrient], inside core $inside"
            incr bad
        }
    }
    if {$bad > 0} { error "checks.tcl: $bad illegal macros" }
    puts "checks: $count macros placed upright inside the core"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} { puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
                incr open
            }
        }
    }
    if {$open > 0} { error "checks.tcl: $open supply pins are unconnected" }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { error "checks.tcl: $name has no block pin" }
    }
    puts "checks: every supply pin is connected"
}
