# ===========================================================================
# pdn.tcl : ddc_top power grid from M1 to M9
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch [env_setting STRAP_PITCH]
set m8_pitch    [env_setting M8_PITCH]
set bump_pitch  [env_setting BUMP_PITCH]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M9 straps lie under the bump columns. Each rail has a column every
# BUMP_PITCH and the two rails alternate at half of it, centred on the die.
set m9_width  1.6
set columns   [expr {int(floor(($die_width - 2 * $margin_x - $m9_width) / ($bump_pitch / 2.0)))}]
set m9_span   [expr {$columns * $bump_pitch / 2.0}]
set m9_offset [expr {($core_width - $m9_span - $m9_width) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$strap_pitch / 2.0 - 0.12}] \
    -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$strap_pitch / 2.0 - 0.288}] \
    -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2.0 - 0.544}] \
    -pitch $strap_pitch -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2.0 - 1.6}] \
    -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2.0 - $m9_width}] \
    -pitch $bump_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Stock via arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [env_setting CUT_PITCH_M6_M7]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [env_setting CUT_PITCH_M8_M9]

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The bands' M6 supply pins meet the vertical M7 straps that cross them.
define_pdn_grid -macro -cells ddc_band -name band -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch [env_setting CUT_PITCH_M6_M7]

# The SRAMs' horizontal M4 straps meet the strip's M5 straps.
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

puts [format "grid: M9 straps from %.3f um into the core, %d columns at %.1f um" \
    $m9_offset [expr {$columns + 1}] [expr {$bump_pitch / 2.0}]]
