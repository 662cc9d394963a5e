# ===========================================================================
# pdn.tcl : band supply grid on M1, M2, M5 and M6
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_setting STAGE_DIR]/2_scan_swap.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Rails follow the cell rows on M1 and M2, straps run on M5 and M6, and the
# M6 straps are the supply pins that the top's M7 straps land on.
define_pdn_grid -name band -voltage_domains CORE -pins M6
add_pdn_stripe -grid band -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid band -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}
pdngen

save_stage 3_pdn
