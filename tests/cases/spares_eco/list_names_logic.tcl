# ===========================================================================
# list_names_logic.tcl : bad input, the used-spare list names a chain flop
# ===========================================================================

# A copy of the list gains the first scan flop of the band, with its own
# connections, so that only its name is wrong.
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL) && ![string match "spare_*" [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} { error "list_names_logic.tcl: no scan flop found" }

set channel [open $::env(SPARE_USED)]
set text [read -nonewline $channel]
close $channel
foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    append text "\n[$flop getName] [[$flop getMaster] getName] [[$iterm getMTerm] getName] $net"
}

set channel [file tempfile copy spares_used.rpt]
puts $channel $text
close $channel
set ::env(SPARE_USED) $copy
