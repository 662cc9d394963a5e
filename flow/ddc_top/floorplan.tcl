# ===========================================================================
# floorplan.tcl : ddc_top outline, macros, rows, pins, grid and scan
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_physical_views
read_timing_views
read_verilog [env_setting NETLIST]
link_design [env_setting TOP]
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }

# Steps in x hold the site (0.054), M3 (0.036) and M5 (0.048) pitches, and
# steps in y the row (0.27) and M4 (0.048) pitches.
set grid_x 0.432
set grid_y 2.16
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set band_name   [env_setting BAND_MASTER]
set band_master [$db findMaster $band_name]
set sram_master [$db findMaster [env_setting SRAM_NAME]]
set band_width  [microns [$band_master getWidth]]
set band_height [microns [$band_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set channel     [env_setting CHANNEL]
set margin_x    [env_setting EDGE_MARGIN_X]
set margin_y    [env_setting EDGE_MARGIN_Y]
set row_height  0.27
set strip_rows  [env_setting STRIP_ROWS]
set strip_height [expr {$strip_rows * $row_height}]

# The band step is the first grid step that leaves at least CHANNEL
# between two bands.
set band_gap    [env_setting BAND_GAP]
set band_step   [snap_up [expr {$band_width + $channel}] $grid_x]
set core_width  [expr {3 * $band_step + [snap_up $band_width $grid_x]}]
set core_height [expr {$strip_height + $band_gap + [snap_up $band_height $grid_y]}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set core_x0  $margin_x
set core_y0  $margin_y
set strip_top [expr {$core_y0 + $strip_height}]
set band_y    [expr {$strip_top + $band_gap}]

initialize_floorplan -site [env_setting PLACE_SITE] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source [env_setting KIT_TRACKS]
apply_layer_settings

# Standard cells live in the strip alone.
foreach row [$block getRows] {
    if {[microns [lindex [$row getOrigin] 1]] >= $strip_top - 1e-3} { odb::dbRow_destroy $row }
}

puts [format "outline: die %.3f x %.3f um, strip %.3f um high, band %.3f x %.3f um, band step %.3f um, channel %.3f um" \
    $die_width $die_height $strip_height $band_width $band_height $band_step [expr {$band_step - $band_width}]]

# ---------------------------------------------------------------------------
# Bands, west to east
# ---------------------------------------------------------------------------

set band_names {l1 l2 l5 e6}
set band_x {}

foreach name $band_names index {0 1 2 3} {
    set inst [$block findInst u_band_$name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $band_name} {
        error "floorplan.tcl: no $band_name instance u_band_$name"
    }
    set x [expr {$core_x0 + $index * $band_step}]
    lappend band_x $x
    place_macro -macro_name u_band_$name -location [list $x $band_y] -orientation R0
}

# ---------------------------------------------------------------------------
# SRAMs under their bands
# ---------------------------------------------------------------------------

# rd_out sits at the low end of the SRAM's pin edge, so MX (pins west) and
# R180 (pins east) both turn it toward the band above. The SRAM is placed
# beside the band's coef_data pins, facing them, so that no row wire has
# to cross the macro.
set coef_low  1e9
set coef_high -1e9
foreach mterm [$band_master getMTerms] {
    if {![string match "coef_data*" [$mterm getName]]} continue
    set box [$mterm getBBox]
    set coef_low  [expr {min($coef_low, [microns [$box xMin]])}]
    set coef_high [expr {max($coef_high, [microns [$box xMax]])}]
}
if {$coef_high < $coef_low} { error "floorplan.tcl: $band_name has no coef_data pins" }

set sram_gap [env_setting SRAM_GAP]
if {($coef_low + $coef_high) / 2.0 < $band_width / 2.0} {
    set sram_orient  MX
    set sram_offset  [snap_up [expr {$coef_high + $sram_gap}] $grid_x]
} else {
    set sram_orient  R180
    set sram_offset  [expr {floor(($coef_low - $sram_gap - $sram_width) / $grid_x) * $grid_x}]
}
set sram_offset [expr {max(0.0, min($sram_offset, $band_width - $sram_width))}]
set sram_y [expr {$core_y0 + [env_setting SRAM_BOTTOM]}]

foreach name $band_names x $band_x {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $sram_master && [string match "u_coef_ram_${name}.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} { error "floorplan.tcl: expected one SRAM under u_coef_ram_$name, found [llength $found]" }
    place_macro -macro_name [lindex $found 0] \
        -location [list [expr {$x + $sram_offset}] $sram_y] -orientation $sram_orient
}
puts [format "sram: %s at %.3f um into each band, coef_data pins from %.3f to %.3f um" \
    $sram_orient $sram_offset $coef_low $coef_high]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# A hard ring keeps cells off the SRAM edges. A soft strip along the pin
# edge stays free in global placement and takes the hold buffers later.
set halo     [env_setting SRAM_HALO]
set pin_halo [env_setting SRAM_PIN_HALO]

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo * $dbu)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    if {[$inst getOrient] eq "MX"} {
        set soft [odb::dbBlockage_create $block [expr {$x0 - round($pin_halo * $dbu)}] $y0 $x0 $y1]
    } else {
        set soft [odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + round($pin_halo * $dbu)}] $y1]
    }
    $soft setSoft
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance [env_setting TAP_DISTANCE] \
    -tapcell_master [env_setting TAP_CELL] \
    -endcap_master  [env_setting TAP_CELL] \
    -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 1_floorplan
