# ===========================================================================
# unlisted_flop_chained.tcl : bad input, an unlisted spare flop in a chain
# ===========================================================================

# The first unlisted spare flip-flop goes between two neighbours of a
# chain, QN to SI, beside the used ones.
set block [ord::get_db_block]
set used  [read_used_spares $::env(SPARE_USED)]
set names [lsort -dictionary [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_sdfh_0" $name] || [dict exists $used $name]} continue
    set name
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
if {$spare eq "NULL" || $link eq ""} { error "unlisted_flop_chained.tcl: no unlisted spare flop or chain link found" }

[[$spare findITerm SI] getNet] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect [$link getNet]
$link disconnect
set through [odb::dbNet_create $block spare_case_chain]
[$spare findITerm QN] connect $through
$link connect $through
