# ===========================================================================
# marked_cells.tcl : spare cells and register clock gates with their boxes
# ===========================================================================

# Reads MARKED_DB and writes MARKED_OUT: one line a cell, its class (spare
# or gate), name and box in um, for the marked band picture.
read_db $::env(MARKED_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(MARKED_OUT) w]
set counts [dict create spare 0 gate 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$::env(SPARE_PREFIX)*" $name]} {
        set class spare
    } elseif {[string match *u_cg_* $name] && [string match ICG* [[$inst getMaster] getName]]} {
        set class gate
    } else {
        continue
    }
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $class $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    dict incr counts $class
}
close $out
dict for {class count} $counts {
    if {$count == 0} { error "marked_cells.tcl: no $class cell in $::env(MARKED_DB)" }
    puts "marked: $count $class cells"
}
