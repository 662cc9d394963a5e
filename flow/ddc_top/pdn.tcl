# ===========================================================================
# pdn.tcl : ddc_top power grid from M1 to M9
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bump grid
# ---------------------------------------------------------------------------

# Bump columns and rows are centred on the die at BUMP_PITCH, no bump
# nearer than BUMP_EDGE to an edge. Every column carries an M9 pair and
# every row an M8 pair, VDD west or south of VSS, so that a bump of
# either rail lands on a via stack of its own rail.
set bump_pitch [env_setting BUMP_PITCH]
set bump_edge  [env_setting BUMP_EDGE]
set m8_pitch   [env_setting M8_PITCH]
set pair_gap   [env_setting PAIR_GAP]
set pair_width 1.6
set pair_step  [expr {$pair_width + $pair_gap}]

set ratio [expr {$bump_pitch / $m8_pitch}]
if {abs($ratio - round($ratio)) > 1e-6} {
    error "pdn.tcl: BUMP_PITCH $bump_pitch is not a multiple of M8_PITCH $m8_pitch"
}

set columns [expr {int(floor(($die_width - 2 * $bump_edge) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - 2 * $bump_edge) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_row    [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# The M8 pairs continue at M8_PITCH between and beyond the bump rows.
set m9_offset [expr {$first_column - $pair_step / 2.0 - $margin_x}]
set m8_offset [expr {fmod($first_row - $pair_step / 2.0 - $margin_y, $m8_pitch)}]
if {$m8_offset < $pair_width / 2.0} { set m8_offset [expr {$m8_offset + $m8_pitch}] }

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

set m5_pitch    [env_setting M5_PITCH]
set strap_pitch [env_setting STRAP_PITCH]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2.0 - 0.12}] \
    -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$strap_pitch / 2.0 - 0.288}] \
    -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2.0 - 0.544}] \
    -pitch $strap_pitch -offset 2.16
add_pdn_stripe -grid core -layer M8 -width $pair_width -spacing $pair_gap \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_gap \
    -pitch $bump_pitch -offset $m9_offset -starts_with POWER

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
define_pdn_grid -macro -cells [env_setting BAND_MASTER] -name band -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch [env_setting CUT_PITCH_M6_M7]

# The SRAMs' horizontal M4 straps meet the strip's M5 straps.
define_pdn_grid -macro -cells [env_setting SRAM_NAME] -name sram -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

puts [format "grid: bumps %d x %d at %.1f um from (%.3f, %.3f), M9 pairs from %.3f um and M8 pairs from %.3f um into the core" \
    $columns $rows $bump_pitch $first_column $first_row $m9_offset $m8_offset]
