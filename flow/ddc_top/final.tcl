# ===========================================================================
# final.tcl : ddc_top fill, final views and extracted timing
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

read_top_corner_views
read_db [env_setting STAGE_DIR]/5_eco.odb
apply_layer_settings

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement [env_setting FILL_CELLS]
global_connect
check_placement -verbose
check_supplies

# Extraction drops the router's patches from the database, so the final
# views are written ahead of it.
save_stage 6_final

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

set spef [env_setting STAGE_DIR]/6_final.spef
extract_parasitics -ext_model_file [env_setting KIT_RCX]
write_spef $spef
read_spef $spef
read_top_constraints

clock_summary 6_final
slack_summary 6_final
check_top_constraints

with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set out [open [env_setting REPORT_DIR]/6_final.electrical.rpt w]
puts $out $text
close $out
