# ===========================================================================
# pins.tcl : ddc_top pins by edge
# ===========================================================================

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        if {![llength $found]} { error "pins.tcl: no port $pattern" }
        lappend names {*}$found
    }
    return [lsort -dictionary $names]
}

set pin_block [ord::get_db_block]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
proc to_microns {value} { expr {$value / double($::pin_dbu)} }

# Strip and channel edges from the placed macros and rows
set die_box   [$pin_block getDieArea]
set die_top   [to_microns [$die_box yMax]]
set die_right [to_microns [$die_box xMax]]
set strip_bottom 1e9
set strip_top    0.0
foreach row [$pin_block getRows] {
    set box [$row getBBox]
    set strip_bottom [expr {min($strip_bottom, [to_microns [$box yMin]])}]
    set strip_top    [expr {max($strip_top, [to_microns [$box yMax]])}]
}
set sram_top 0.0
foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] eq [env_setting SRAM_NAME]} {
        set sram_top [expr {max($sram_top, [to_microns [[$inst getBBox] yMax]])}]
    }
}
set middle_x0 [to_microns [[[$pin_block findInst u_band_l2] getBBox] xMax]]
set middle_x1 [to_microns [[[$pin_block findInst u_band_l5] getBBox] xMin]]

set west_pins  [port_bits {rst_fs_n adc_data0* adc_data1* adc_ovr att_word*}]
set east_pins  [port_bits {lane0_* lane1_* lane2_* lane3_*}]
set north_pins [port_bits {clk_cfg rst_cfg_n cfg_* test_mode scan_en scan_in* scan_out*}]

# ---------------------------------------------------------------------------
# Clock pins on the trunk's level
# ---------------------------------------------------------------------------

# The clk_fs trunk runs in the corridor between the SRAM tops and the
# bands, so the clock pins sit at that height on M4 tracks.
set corridor_y [expr {($sram_top + $strip_top) / 2.0}]
set track_y    [expr {0.012 + round(($corridor_y - 0.012) / 0.048) * 0.048}]
# Pin shapes lie along M4, the way its wires run, or the router cannot
# reach them on a track.
set pin_size   {0.084 0.024}

place_pin -pin_name clk_fs -layer M4 -location [list 0 $track_y] \
    -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name clk_att -layer M4 -location [list 0 [expr {$track_y - 1.536}]] \
    -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name lane_clk -layer M4 -location [list $die_right $track_y] \
    -pin_size $pin_size -force_to_die_boundary

# ---------------------------------------------------------------------------
# Data pins by edge
# ---------------------------------------------------------------------------

# West and east pins face the strip. The register port and test pins sit
# above the middle channel, through which they reach the strip.
set strip_low  [expr {$strip_bottom + 1.0}]
set strip_high [expr {$strip_top - 1.0}]

set_io_pin_constraint -pin_names $west_pins -region left:$strip_low-$strip_high
set_io_pin_constraint -pin_names $east_pins -region right:$strip_low-$strip_high
set_io_pin_constraint -pin_names $north_pins -region top:$middle_x0-$middle_x1

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

puts [format "pins: %d west, %d east, %d north between %.3f and %.3f um" \
    [llength $west_pins] [llength $east_pins] [llength $north_pins] $middle_x0 $middle_x1]
