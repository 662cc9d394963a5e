# ===========================================================================
# used_spares.tcl : reads the list of spares that an ECO uses
# ===========================================================================

# Returns {instance {cell CELL pins {PIN NET ...}}}, "-" standing for an
# open pin. The caller's fail proc takes every line that cannot be read.
# Fields are split on white space, not as a Tcl list, because net names
# can hold escaped brackets.
proc read_used_spares {path} {
    set used [dict create]
    if {$path eq "" || ![file readable $path]} {
        fail "no used-spare list $path"
        return $used
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match "#*" [lindex $fields 0]] || [lindex $fields 0] eq "instance"} continue
        if {[llength $fields] != 4} { fail "used-spare list line not understood: $line"; continue }
        lassign $fields name cell pin net
        if {[dict exists $used $name cell] && [dict get $used $name cell] ne $cell} {
            fail "$name is listed as both [dict get $used $name cell] and $cell"
        }
        if {[dict exists $used $name pins $pin]} { fail "$name/$pin is listed twice"; continue }
        dict set used $name cell $cell
        dict set used $name pins $pin $net
    }

    if {![dict size $used]} { fail "used-spare list $path names no instance" }
    return $used
}
