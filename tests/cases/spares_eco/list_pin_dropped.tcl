# ===========================================================================
# list_pin_dropped.tcl : bad input, the used-spare list lacks one pin
# ===========================================================================

# A copy of the list without the first SI line replaces it. The copy is
# written to the temporary folder, and the database stays as it is.
set channel [open $::env(SPARE_USED)]
set lines [split [read -nonewline $channel] \n]
close $channel

set index [lsearch -regexp $lines {^\S+\s+\S+\s+SI\s}]
if {$index < 0} { error "list_pin_dropped.tcl: no SI line in $::env(SPARE_USED)" }
puts "list_pin_dropped.tcl: dropped [regexp -all -inline {\S+} [lindex $lines $index]]"

set channel [file tempfile copy spares_used.rpt]
puts $channel [join [lreplace $lines $index $index] \n]
close $channel
set ::env(SPARE_USED) $copy
