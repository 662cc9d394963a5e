# ===========================================================================
# used_pin_moved.tcl : bad input, a used spare input on another net
# ===========================================================================

# The first listed input of the first used gate goes onto the output net
# of the next used gate that drives another net, so the list no longer
# matches the database.
set block [ord::get_db_block]
set used  [read_used_spares $::env(SPARE_USED)]
set gates [lsort -dictionary [lmap name [dict keys $used] {
    if {[dict get $used $name cell] eq $::env(SPARE_FLOP)} continue
    set name
}]]
if {[llength $gates] < 2} { error "used_pin_moved.tcl: fewer than two used gates listed" }

set inst [$block findInst [lindex $gates 0]]
set pin ""
foreach listed [dict keys [dict get $used [lindex $gates 0] pins]] {
    if {[[$inst findITerm $listed] isInputSignal]} { set pin [$inst findITerm $listed]; break }
}
if {$pin eq ""} { error "used_pin_moved.tcl: no listed input on [lindex $gates 0]" }
set target ""
foreach name [lrange $gates 1 end] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ni [list NULL [$pin getNet]]} { set target [$iterm getNet] }
    }
    if {$target ne ""} break
}
if {$target eq ""} { error "used_pin_moved.tcl: no other used output net found" }
puts "used_pin_moved.tcl: [$inst getName]/[[$pin getMTerm] getName] moves to [$target getName]"

$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $target
$inst setDoNotTouch 1
