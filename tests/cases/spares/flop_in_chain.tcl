# ===========================================================================
# flop_in_chain.tcl : bad input, a spare flip-flop stitched into a chain
# ===========================================================================

# The spare goes between two neighbours of a chain, QN to SI.
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match "spare_*_sdfh_0" [$inst getName]]} continue
    $inst getName
}]]
set spare [$block findInst [lindex $names 0]]

set link ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_CELL) || [string match "spare_*" [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [[$next getMaster] getName] eq $::env(SCAN_CELL)} {
            set link $iterm
            break
        }
    }
    if {$link ne ""} break
}
if {$link eq ""} { error "flop_in_chain.tcl: no chain link found" }

set tie [[$spare findITerm SI] getNet]
$tie setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect [$link getNet]
$link disconnect
set through [odb::dbNet_create $block spare_case_chain]
[$spare findITerm QN] connect $through
$link connect $through
