# ===========================================================================
# eco_cells.tcl : boxes of the spares that the ECO uses
# ===========================================================================

# Reads MARKED_DB and the names in MARKED_NAMES, and writes MARKED_OUT: one
# line a cell, its class (used), name and box in um.
read_db $::env(MARKED_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(MARKED_OUT) w]
set names [open $::env(MARKED_NAMES)]
set count 0
while {[gets $names name] >= 0} {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_cells.tcl: no cell $name" }
    set box [$inst getBBox]
    puts $out [format "used %s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr count
}
close $names
close $out
if {$count == 0} { error "eco_cells.tcl: no cell named" }
puts "marked: $count used spares"
