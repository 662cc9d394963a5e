# ===========================================================================
# spares.tcl : spare cell groups on a grid, tied and fixed
# ===========================================================================

# ---------------------------------------------------------------------------
# Group content and grid
# ---------------------------------------------------------------------------

# Kind of a spare from its master, NAND2x1_ASAP7_75t_L giving nand2
proc spare_kind {master} {
    if {![regexp {^([A-Z]+[0-9]*)x} $master -> base]} { error "spares.tcl: no kind in master $master" }
    return [string tolower $base]
}

# One group as {kind index master} entries, gates first, then the flop and
# the tie cell
proc spare_group_cells {} {
    set cells {}
    set seen {}
    foreach master [concat [env_setting SPARE_GATES] [env_setting SPARE_FLOP] [env_setting SPARE_TIE]] {
        set kind [spare_kind $master]
        set index [expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
        dict set seen $kind [expr {$index + 1}]
        lappend cells [list $kind $index $master]
    }
    return $cells
}

proc spare_name {column row kind index} {
    return "[env_setting SPARE_PREFIX]${column}_${row}_${kind}_$index"
}

# Grid points as {column row x y} in database units. "array C R" spreads
# C by R points over the core. "line PITCH" puts one point about every
# PITCH um along the rows, halfway between the highest hard blockage and
# the top row, which at the top is the corridor between the SRAMs and the
# bands.
proc spare_grid {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [env_setting SPARE_GRID]
    set points {}
    switch [lindex $grid 0] {
        array {
            lassign $grid - columns rows
            set core [$block getCoreArea]
            for {set row 0} {$row < $rows} {incr row} {
                for {set column 0} {$column < $columns} {incr column} {
                    lappend points [list $column $row \
                        [expr {[$core xMin] + round((2 * $column + 1) * [$core dx] / (2.0 * $columns))}] \
                        [expr {[$core yMin] + round((2 * $row + 1) * [$core dy] / (2.0 * $rows))}]]
                }
            }
        }
        line {
            set pitch [expr {round([lindex $grid 1] * $dbu)}]
            set x0 1e12
            set x1 -1e12
            set y0 1e12
            set y1 -1e12
            foreach row [$block getRows] {
                set box [$row getBBox]
                set x0 [expr {min($x0, [$box xMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
            if {$x1 < $x0} { error "spares.tcl: no rows" }
            set floor $y0
            foreach blockage [$block getBlockages] {
                if {[$blockage isSoft]} continue
                set floor [expr {max($floor, [[$blockage getBBox] yMax])}]
            }
            set count [expr {max(1, round(($x1 - $x0) / double($pitch)))}]
            set y [expr {round(($floor + $y1) / 2.0)}]
            for {set column 0} {$column < $count} {incr column} {
                lappend points [list $column 0 [expr {$x0 + round((2 * $column + 1) * ($x1 - $x0) / (2.0 * $count))}] $y]
            }
        }
        default { error "spares.tcl: SPARE_GRID must be 'array COLUMNS ROWS' or 'line PITCH', not '$grid'" }
    }
    return $points
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

proc spare_row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "spares.tcl: no row at ($x, $y)"
}

proc spare_row_above {below} {
    set box [$below getBBox]
    foreach row [[ord::get_db_block] getRows] {
        set other [$row getBBox]
        if {[$other yMin] == [$box yMax] && [$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax]} { return $row }
    }
    error "spares.tcl: no row above [$below getName]"
}

# Fixed cells and hard blockages are the obstacles. Movable cells are
# left to the legalizer, which works around the fixed spares.
proc spare_obstacles {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# First free site at or after x in a row for a cell of width w
proc spare_free_x {row x width obstacles} {
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($step))) * $step}]
    while {$x + $width <= [$box xMax]} {
        set blocked ""
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$ox0 < $x + $width && $ox1 > $x && $oy0 < [$box yMax] && $oy1 > [$box yMin]} {
                set blocked $ox1
                break
            }
        }
        if {$blocked eq ""} { return $x }
        set x [expr {[$box xMin] + int(ceil(($blocked - [$box xMin]) / double($step))) * $step}]
    }
    error "spares.tcl: no free site in row [$row getName] after $x"
}

# Each group takes the row at its grid point and the row above, the cells
# shared out by width and centred on the point. The tie cell sits in the
# middle of the lower row.
proc insert_spare_group {column row gx gy obstacles_name} {
    upvar $obstacles_name obstacles
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set rows [list [spare_row_at $gx $gy]]
    lappend rows [spare_row_above [lindex $rows 0]]
    set loads {{} {}}
    set widths {0 0}
    set tie ""
    foreach cell [spare_group_cells] {
        lassign $cell kind index name
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares.tcl: no master $name" }
        if {$name eq [env_setting SPARE_TIE]} {
            set tie [list $kind $index $master]
            continue
        }
        set side [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
        lset loads $side [concat [lindex $loads $side] [list [list $kind $index $master]]]
        lset widths $side [expr {[lindex $widths $side] + [$master getWidth]}]
    }
    if {$tie eq ""} { error "spares.tcl: SPARE_TIE is not in the group" }
    set lower [lindex $loads 0]
    set middle [expr {[llength $lower] / 2}]
    lset loads 0 [linsert $lower $middle $tie]
    lset widths 0 [expr {[lindex $widths 0] + [[lindex $tie 2] getWidth]}]

    set tie_net [odb::dbNet_create $block "[env_setting SPARE_PREFIX]${column}_${row}_tie"]
    set flop_master [env_setting SPARE_FLOP]
    set count 0
    foreach side {0 1} {
        set place_row [lindex $rows $side]
        set x [expr {$gx - [lindex $widths $side] / 2}]
        foreach cell [lindex $loads $side] {
            lassign $cell kind index master
            set inst [odb::dbInst_create $block $master [spare_name $column $row $kind $index]]
            if {$inst eq "NULL"} { error "spares.tcl: could not create [spare_name $column $row $kind $index]" }
            set x [spare_free_x $place_row $x [$master getWidth] $obstacles]
            $inst setOrient [$place_row getOrient]
            $inst setLocation $x [[$place_row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set x [$box xMax]

            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            if {[$master getName] eq [env_setting SPARE_TIE]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                }
            }
            # A dont_touch flop stops the clock tree builder (ODB-0370),
            # so the spare flop is left free and only its placement fixed.
            if {[$master getName] ne $flop_master} { $inst setDoNotTouch 1 }
            incr count
        }
    }

    # The tie net can take no connection once it is dont_touch (ODB-0373).
    $tie_net setDoNotTouch 1
    return $count
}

proc insert_spares {} {
    set obstacles [spare_obstacles]
    set groups 0
    set cells 0
    foreach point [spare_grid] {
        lassign $point column row x y
        incr cells [insert_spare_group $column $row $x $y obstacles]
        incr groups
    }
    global_connect
    puts "spares: $groups groups of [llength [spare_group_cells]] cells, $cells cells, grid [env_setting SPARE_GRID]"
    return $cells
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc write_spare_report {file stage} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set prefix [env_setting SPARE_PREFIX]
    set lines {}
    foreach inst [$block getInsts] {
        if {![string match "${prefix}*" [$inst getName]]} continue
        set box [$inst getBBox]
        lappend lines [format "%-28s %-24s %9.3f %9.3f %-4s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out "# Generated by flow/common/spares.tcl at stage $stage of [$block getName]."
    puts $out "# Lower-left corner of each spare in um, with its orientation."
    puts $out [format "%-28s %-24s %9s %9s %-4s" name cell x_um y_um orient]
    foreach line [lsort -dictionary $lines] { puts $out $line }
    close $out
    puts "spares: [llength $lines] listed in $file"
}
