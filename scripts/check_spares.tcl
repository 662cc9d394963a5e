# ===========================================================================
# check_spares.tcl : spare groups, grid, ties and open outputs
# ===========================================================================

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common spares.tcl]
source [file join [file dirname [info script]] used_spares.tcl]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    if {[llength $failures] <= 20} { puts "check_spares: FAIL $text" }
}

proc verdict {summary} {
    global failures
    if {[llength $failures]} {
        puts "check_spares: FAIL [llength $failures] misses, $summary"
        exit 1
    }
    puts "check_spares: PASS $summary"
    exit 0
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

# A DEF holds no dont_touch flag, so that item is judged on databases only.
set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$source eq "" || ![file readable $source]} {
    fail "no database $source"
    verdict "nothing checked"
}
if {[catch {
    if {[file extension $source] eq ".def"} {
        read_physical_views
        read_def $source
        set with_flags 0
    } else {
        read_db $source
        set with_flags 1
    }
} message]} {
    fail "cannot read $source: $message"
    verdict "nothing checked"
}
puts "check_spares: $source"

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix [env_setting SPARE_PREFIX]
set tie_master  [env_setting SPARE_TIE]
set flop_master [env_setting SPARE_FLOP]
set tolerance   [env_setting SPARE_TOLERANCE]

# A kept bad input changes the design here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_spares: case $::env(CHECK_CASE)"
    if {[catch {source $::env(CHECK_CASE)} message]} {
        fail "case $::env(CHECK_CASE) not applied: $message"
        verdict "nothing checked"
    }
}

# Spares that an ECO has wired into logic are judged on their listed
# connections instead of the tie rules.
set used [dict create]
set used_note ""
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used [read_used_spares $::env(SPARE_USED)]
    if {[llength $failures]} { verdict "nothing checked" }
    set used_note ", [dict size $used] used as listed in [file tail $::env(SPARE_USED)]"
}

if {[catch {

# ---------------------------------------------------------------------------
# Groups against the grid
# ---------------------------------------------------------------------------

set expected {}
foreach cell [spare_group_cells] {
    lassign $cell kind index master
    dict set expected "${kind}_$index" $master
}
set points {}
foreach point [spare_grid] {
    lassign $point column row x y
    dict set points "${column}_$row" [list $x $y]
}

set groups {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${prefix}*" $name]} continue
    if {![regexp "^${prefix}(\[0-9\]+)_(\[0-9\]+)_(\[a-z0-9\]+_\[0-9\]+)\$" $name -> column row member]} {
        fail "$name is not named ${prefix}COLUMN_ROW_KIND_INDEX"
        continue
    }
    dict lappend groups "${column}_$row" [list $member $inst]
    lappend spares $inst
}

foreach name [dict keys $used] {
    if {![string match "${prefix}*" $name]} {
        fail "$name of the used-spare list is no spare"
    } elseif {[$block findInst $name] eq "NULL"} {
        fail "$name of the used-spare list is not in the database"
    }
}

dict for {group members} $groups {
    if {![dict exists $points $group]} {
        fail "group $group is not on the grid [env_setting SPARE_GRID]"
        continue
    }
    lassign [dict get $points $group] gx gy
    set found {}
    foreach entry $members {
        lassign $entry member inst
        dict set found $member 1
        if {![dict exists $expected $member]} {
            fail "[$inst getName] is not a member of a group"
            continue
        }
        if {[[$inst getMaster] getName] ne [dict get $expected $member]} {
            fail "[$inst getName] is [[$inst getMaster] getName], not [dict get $expected $member]"
        }
        set box [$inst getBBox]
        set dx [expr {(([$box xMin] + [$box xMax]) / 2.0 - $gx) / $dbu}]
        set dy [expr {(([$box yMin] + [$box yMax]) / 2.0 - $gy) / $dbu}]
        if {hypot($dx, $dy) > $tolerance} {
            fail [format "%s lies %.2f um from its grid point (%.3f, %.3f)" [$inst getName] \
                [expr {hypot($dx, $dy)}] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
        }
        if {![$inst isFixed]} { fail "[$inst getName] is [$inst getPlacementStatus], not fixed" }
    }
    foreach member [dict keys $expected] {
        if {![dict exists $found $member]} { fail "group $group lacks ${prefix}${group}_$member" }
    }
}
foreach group [dict keys $points] {
    if {![dict exists $groups $group]} { fail "no spare group at grid point $group" }
}

# ---------------------------------------------------------------------------
# Ties, open outputs, used spares, scan and dont_touch
# ---------------------------------------------------------------------------

# Every input is on a net driven by exactly one spare tie cell and by no
# port. The tie cells' nets reach spare inputs alone.
proc tie_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { return "" }
    set driver [lindex $drivers 0]
    if {![string match "${::prefix}*" [$driver getName]] || [[$driver getMaster] getName] ne $::tie_master} { return "" }
    return $driver
}

set flops 0
foreach inst $spares {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $flop_master} { incr flops }

    # Used spare against the list
    if {[dict exists $used $name]} {
        if {[dict get $used $name cell] ne $master} {
            fail "$name is $master, listed as [dict get $used $name cell]"
        }
        set listed [dict get $used $name pins]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            if {![dict exists $listed $pin]} {
                fail "$name/$pin is on $net and not in the used-spare list"
                continue
            }
            if {[dict get $listed $pin] ne $net} {
                fail "$name/$pin is on $net, listed on [dict get $listed $pin]"
            }
            dict unset listed $pin
        }
        foreach pin [dict keys $listed] { fail "$name has no pin $pin of the used-spare list" }
    } else {
        if {$master eq $flop_master} {
            if {[tie_driver [[$inst findITerm SI] getNet]] eq ""} { fail "$name is in a scan chain (SI not tied)" }
            if {[[$inst findITerm QN] getNet] ne "NULL"} { fail "$name is in a scan chain or drives logic (QN connected)" }
            if {[tie_driver [[$inst findITerm CLK] getNet]] eq ""} { fail "$name/CLK is not tied low" }
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {[tie_driver $net] eq ""} {
                    fail "$name/$pin is not tied by a spare tie cell"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$master eq $tie_master} {
                    if {$net eq "NULL"} { fail "$name/$pin ties nothing"; continue }
                    foreach load [$net getITerms] {
                        if {![string match "${prefix}*" [[$load getInst] getName]]} {
                            fail "$name/$pin reaches [[$load getInst] getName], which is no spare"
                        }
                    }
                } elseif {$net ne "NULL"} {
                    fail "$name/$pin drives [$net getName], not left open"
                }
            }
        }
    }

    if {$with_flags} {
        set flag [$inst isDoNotTouch]
        if {$master eq $flop_master && $flag} {
            fail "$name is dont_touch, which stops the clock tree builder"
        } elseif {$master ne $flop_master && !$flag} {
            fail "$name is not dont_touch"
        }
    }
}

# ---------------------------------------------------------------------------
# Against the placement record
# ---------------------------------------------------------------------------

# A spare must keep its master, corner and orientation from the stage
# that placed it.
set compared "not compared"
if {[info exists ::env(SPARE_REFERENCE)] && $::env(SPARE_REFERENCE) ne ""} {
    set reference $::env(SPARE_REFERENCE)
    if {![file readable $reference]} {
        fail "no placement record $reference"
    } else {
        set channel [open $reference]
        set recorded {}
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string match "#*" $line] || [lindex $line 0] eq "name"} continue
            if {[llength $line] != 5} { fail "placement record line not understood: $line"; continue }
            dict set recorded [lindex $line 0] [lrange $line 1 end]
        }
        close $channel
        foreach inst $spares {
            set name [$inst getName]
            set box  [$inst getBBox]
            set now  [list [[$inst getMaster] getName] [format %.3f [expr {[$box xMin] / double($dbu)}]] \
                [format %.3f [expr {[$box yMin] / double($dbu)}]] [$inst getOrient]]
            if {![dict exists $recorded $name]} {
                fail "$name is not in the placement record"
            } elseif {[dict get $recorded $name] ne $now} {
                fail "$name is $now, recorded as [dict get $recorded $name]"
            }
            dict unset recorded $name
        }
        foreach name [dict keys $recorded] { fail "$name of the placement record is gone" }
        set compared "compared with [file tail $reference]"
    }
}

} message]} {
    fail "stopped: $message"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set group_count [dict size $groups]
set summary [format "%d of %d groups, %d cells (%d flops)%s, grid tolerance %.1f um, %s, placement %s" \
    $group_count [dict size $points] [llength $spares] $flops $used_note $tolerance \
    [expr {$with_flags ? "dont_touch checked" : "dont_touch not held in DEF"}] $compared]
verdict $summary
