# ===========================================================================
# unlisted_gate_untied.tcl : bad input, an unlisted spare wired to logic
# ===========================================================================

# Input A of the first unlisted spare NAND2 leaves its tie for the output
# net of a used gate, as if the change had used it without listing it.
set block [ord::get_db_block]
set used  [read_used_spares $::env(SPARE_USED)]
set names [lsort -dictionary [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_nand2_*" $name] || [dict exists $used $name]} continue
    set name
}]]
set inst [$block findInst [lindex $names 0]]

set target ""
foreach name [lsort -dictionary [dict keys $used]] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set target [$iterm getNet]; break }
    }
    if {$target ne ""} break
}
if {$inst eq "NULL" || $target eq ""} { error "unlisted_gate_untied.tcl: no unlisted NAND2 or used output found" }

set pin [$inst findITerm A]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $target
$inst setDoNotTouch 1
