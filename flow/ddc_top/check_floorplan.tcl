# ===========================================================================
# check_floorplan.tcl : band order and SRAM orientation of a top DEF
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_physical_views
read_def [env_setting CHECK_DEF]

set block  [ord::get_db_block]
set faults 0

# A kept bad input changes the floorplan here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_floorplan: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
proc fault {text} {
    puts "check_floorplan: $text"
    incr ::faults
}

# ---------------------------------------------------------------------------
# Bands west to east, upright
# ---------------------------------------------------------------------------

set previous_x -1
foreach name {l1 l2 l5 e6} {
    set band [$block findInst u_band_$name]
    if {$band eq "NULL"} {
        fault "no band u_band_$name"
        continue
    }
    set box [$band getBBox]
    if {[$band getOrient] ne "R0"} { fault "u_band_$name is [$band getOrient], not R0" }
    if {[$box xMin] <= $previous_x} { fault "u_band_$name is not east of the band before it" }
    set previous_x [$box xMin]

    # The SRAM stands under its band with rd_out toward it
    set sram [$block findInst u_coef_ram_$name.u_sram]
    if {$sram eq "NULL"} {
        fault "no SRAM u_coef_ram_$name.u_sram"
        continue
    }
    set sram_box [$sram getBBox]
    if {[$sram getOrient] ni {MX R180}} { fault "u_coef_ram_$name.u_sram is [$sram getOrient], not MX or R180" }
    if {[$sram_box xMin] < [$box xMin] || [$sram_box xMax] > [$box xMax] || [$sram_box yMax] > [$box yMin]} {
        fault "u_coef_ram_$name.u_sram is not under u_band_$name"
    }
}

if {$faults > 0} { error "check_floorplan: $faults faults in [env_setting CHECK_DEF]" }
puts "check_floorplan: bands L1 to E6 west to east, each SRAM under its band in MX or R180"
