# ===========================================================================
# used_flop_bypassed.tcl : bad input, a used spare flop left off its chain
# ===========================================================================

# The scan input after the first used spare flip-flop moves onto that
# flop's own SI net, and the flop's SI is left open, so the chain passes
# it by while its QN still drives the new logic.
set block [ord::get_db_block]
set used  [read_used_spares $::env(SPARE_USED)]
set flops [lsort -dictionary [lmap name [dict keys $used] {
    if {[dict get $used $name cell] ne $::env(SPARE_FLOP)} continue
    set name
}]]
set flop [$block findInst [lindex $flops 0]]
if {$flop eq "NULL"} { error "used_flop_bypassed.tcl: no used spare flop listed" }

set link ""
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set link $iterm }
}
if {$link eq ""} { error "used_flop_bypassed.tcl: no scan input on the QN net of [$flop getName]" }

set shift_in [[$flop findITerm SI] getNet]
[$link getNet] setDoNotTouch 0
$shift_in setDoNotTouch 0
[$flop findITerm SI] disconnect
$link disconnect
$link connect $shift_in
