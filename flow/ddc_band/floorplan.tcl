# ===========================================================================
# floorplan.tcl : band outline, rows, tracks, pins and taps
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_physical_views
read_timing_views
read_verilog [env_setting NETLIST]
link_design [env_setting TOP]
apply_layer_settings 0
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Outline from the cell area with scan flops
# ---------------------------------------------------------------------------

set scan_master [$db findMaster [env_setting SCAN_CELL]]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "DFFHQN*" [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# With OUTLINE_SPARES at 1 the spare groups that the placement adds count
# too, one group of SPARE_GATES, SPARE_FLOP and SPARE_TIE at each point of
# the SPARE_GRID array.
set spare_area 0.0
if {[env_setting OUTLINE_SPARES]} {
    lassign [env_setting SPARE_GRID] kind columns rows_of_groups
    if {$kind ne "array"} { error "floorplan.tcl: OUTLINE_SPARES needs an array SPARE_GRID" }
    foreach name [concat [env_setting SPARE_GATES] [env_setting SPARE_FLOP] [env_setting SPARE_TIE]] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "floorplan.tcl: no spare master $name" }
        set spare_area [expr {$spare_area + $columns * $rows_of_groups * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $spare_area}]
}

set utilization [env_setting CORE_UTILIZATION]
set aspect      [env_setting ASPECT]
set margin      [env_setting CORE_MARGIN]
set site        [env_setting PLACE_SITE]
set row_height  0.270
set site_width  0.054

# Die is ASPECT wide for 1 high. Solve (aspect*h - 2m)(h - 2m) = area for h.
set core_area [expr {$cell_area / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set rows        [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$aspect * $die_height}]
set sites       [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set margin_x    [expr {($die_width - $core_width) / 2.0}]
set margin_x    [expr {round($margin_x * 1000.0) / 1000.0}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source [env_setting KIT_TRACKS]
set_routing_layers -signal [env_setting SIGNAL_LAYERS] -clock [env_setting CLOCK_LAYERS]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]
puts [format "outline: cell area %.2f um2 with %d scan flops, %.1f%% of the core" \
    $cell_area $flop_count [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

file mkdir [env_setting REPORT_DIR]
set record [open [env_setting REPORT_DIR]/floorplan.txt w]
puts $record [format "%-18s %.3f" cell_area_um2 $cell_area]
puts $record [format "%-18s %d" scan_flops $flop_count]
if {$spare_area > 0} { puts $record [format "%-18s %.3f" spare_area_um2 $spare_area] }
puts $record [format "%-18s %.3f" die_width_um $die_width]
puts $record [format "%-18s %.3f" die_height_um $die_height]
puts $record [format "%-18s %.3f" core_width_um $core_width]
puts $record [format "%-18s %.3f" core_height_um $core_height]
puts $record [format "%-18s %.4f" utilization [expr {$cell_area / ($core_width * $core_height)}]]
close $record

# ---------------------------------------------------------------------------
# Pins on the south edge, west to east
# ---------------------------------------------------------------------------

proc bus_bits {name width {order ascending}} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    if {$order eq "descending"} { set bits [lreverse $bits] }
    return $bits
}

proc port_width {name} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name || ([regexp {^(.*)\[[0-9]+\]$} $bit -> base] && $base eq $name)} { incr count }
    }
    if {$count == 0} { error "floorplan.tcl: no port $name" }
    return $count
}

set pin_order {}
foreach name [env_setting PIN_ORDER] {
    set width [port_width $name]
    if {$width == 1 && [$block findBTerm $name] ne "NULL"} {
        lappend pin_order $name
    } elseif {$name eq "coef_data"} {
        lappend pin_order {*}[bus_bits $name $width [env_setting COEF_ORDER]]
    } else {
        lappend pin_order {*}[bus_bits $name $width]
    }
}

# Every port must be placed exactly once.
set all_ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[lsort $pin_order] ne $all_ports} {
    error "floorplan.tcl: PIN_ORDER does not cover the ports exactly"
}

set pin_layer  [env_setting PIN_LAYER]
set track      0.036
set track_x0   0.009
set pin_width  0.018
set pin_length 0.144
set span_start [expr {$margin_x + 1.0}]
set span_end   [expr {$die_width - $margin_x - 1.0}]
set pitch      [expr {floor(($span_end - $span_start) / [llength $pin_order] / $track) * $track}]
if {$pitch < 2 * $track} { error "floorplan.tcl: south edge too short for [llength $pin_order] pins" }

set x [expr {$track_x0 + ceil(($span_start - $track_x0) / $track) * $track}]
foreach pin $pin_order {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_length / 2.0}]] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "pins: %d on %s at a %.3f um pitch" [llength $pin_order] $pin_layer $pitch]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance [env_setting TAP_DISTANCE] \
    -tapcell_master [env_setting TAP_CELL] \
    -endcap_master  [env_setting TAP_CELL]

save_stage 1_floorplan
